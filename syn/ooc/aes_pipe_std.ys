read_verilog -sv -I rtl rtl/kd_aes_pipe.v rtl/kd_aes_round.v rtl/kd_aes_keyx.v rtl/kd_aes_key_ram.v rtl/kd_aes_sbox_rom.v
chparam -set VARIANT 0 kd_aes_pipe
scratchpad -set abc9.D 8000
synth_ecp5 -top kd_aes_pipe -json build/aes/ooc/pipe_std.json
tee -o build/aes/ooc/pipe_std.stat stat
