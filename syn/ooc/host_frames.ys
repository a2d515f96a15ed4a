read_verilog -DSYNTHESIS -Irtl rtl/kd_host_frames.v rtl/kd_host_tap.v rtl/kd_frame_fifo_ram.v
synth_ecp5 -top kd_host_frames -json build/port/kd_host_frames.json
tee -o build/port/synth_stat_host_frames.txt stat
