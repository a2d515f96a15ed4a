read_verilog -sv -I rtl rtl/kd_aes_round.v rtl/kd_aes_key_ram.v rtl/kd_aes_sbox_rom.v
chparam -set FIRST_ROUND 1 kd_aes_round
scratchpad -set abc9.D 8000
synth_ecp5 -top kd_aes_round -json build/aes/ooc/round.json
tee -o build/aes/ooc/round.stat stat
