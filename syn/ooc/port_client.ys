read_verilog -DSYNTHESIS -DKD_OOC -Irtl rtl/kd_port.v rtl/kd_sync.v rtl/kd_rst_sync.v rtl/kd_pulse_sync.v rtl/kd_handshake.v rtl/kd_iddr.v rtl/kd_oddr.v rtl/kd_crc32.v rtl/kd_rgmii_rx.v rtl/kd_rgmii_tx.v rtl/kd_mac_rx.v rtl/kd_mac_tx.v rtl/kd_frame_fifo.v rtl/kd_frame_fifo_ram.v rtl/kd_frame_fifo_writer.v rtl/kd_host_tx.v
chparam -set CLIENT 1 -set RX_AW 12 -set TX_AW 12 -set MAX_BYTES 2000 kd_port
synth_ecp5 -top kd_port -json build/port/kd_port_client.json
tee -o build/port/synth_stat_client.txt stat
