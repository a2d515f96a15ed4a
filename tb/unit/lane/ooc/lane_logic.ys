read_verilog -lib -sv -I rtl rtl/kd_aes_pipe.v rtl/kd_ghash.v
read_verilog -sv -I rtl rtl/kd_lane.v rtl/kd_splitter.v rtl/kd_former_egress.v rtl/kd_former_ingress.v rtl/kd_realign.v rtl/kd_realign_channel.v rtl/kd_lane_delay.v
chparam -set VARIANT 0 -set DIR 0 kd_lane
synth_ecp5 -noflatten -top kd_lane
tee -o build/lane/ooc/logic_egress.stat stat
design -reset
read_verilog -lib -sv -I rtl rtl/kd_aes_pipe.v rtl/kd_ghash.v
read_verilog -sv -I rtl rtl/kd_lane.v rtl/kd_splitter.v rtl/kd_former_egress.v rtl/kd_former_ingress.v rtl/kd_realign.v rtl/kd_realign_channel.v rtl/kd_lane_delay.v
chparam -set VARIANT 0 -set DIR 1 kd_lane
synth_ecp5 -noflatten -top kd_lane
tee -o build/lane/ooc/logic_ingress.stat stat
