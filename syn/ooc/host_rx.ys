read_verilog -DSYNTHESIS -Irtl rtl/kd_host_rx.v rtl/kd_host_tap.v rtl/kd_frame_fifo_ram.v
synth_ecp5 -top kd_host_rx -json build/port/kd_host_rx.json
tee -o build/port/synth_stat_host_rx.txt stat
