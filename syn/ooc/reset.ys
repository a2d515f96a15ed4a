read_verilog -Irtl rtl/kd_reset.v rtl/kd_reset_copy.v rtl/kd_rst_sync.v
synth_ecp5 -top kd_reset -json build/reset/ooc/reset.json
tee -o build/reset/ooc/reset_stat.txt stat
