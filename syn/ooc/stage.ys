read_verilog -Irtl rtl/kd_stage.v
chparam -set W 4 kd_stage
synth_ecp5 -top kd_stage -json build/reset/ooc/stage.json
tee -o build/reset/ooc/stage_stat.txt stat
