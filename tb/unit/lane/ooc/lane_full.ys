read_verilog -sv -I rtl rtl/kd_aes_pipe.v rtl/kd_aes_round.v rtl/kd_aes_keyx.v rtl/kd_aes_key_ram.v rtl/kd_aes_sbox_rom.v
read_verilog -sv -I rtl rtl/kd_ghash.v rtl/kd_ghash_clmul.v rtl/kd_ghash_pfumx.v
read_verilog -sv -I rtl rtl/kd_lane.v rtl/kd_splitter.v rtl/kd_former_egress.v rtl/kd_former_ingress.v rtl/kd_realign.v rtl/kd_realign_channel.v rtl/kd_lane_delay.v
chparam -set VARIANT 0 -set DIR 0 kd_lane
synth_ecp5 -top kd_lane -json build/lane/ooc/full_std_egress.json
tee -o build/lane/ooc/full_std_egress.stat stat
