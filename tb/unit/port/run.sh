#!/bin/sh
# Runs the port unit testbenches and sums their results.
# RTL_DIR may point at a modified copy of rtl/ to show that a check catches it.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/port}
mkdir -p "$BUILD"

PORT_RTL="kd_port.v kd_sync.v kd_rst_sync.v kd_pulse_sync.v kd_handshake.v kd_iddr.v kd_oddr.v
  kd_crc32.v kd_rgmii_rx.v kd_rgmii_tx.v kd_mac_rx.v kd_mac_tx.v kd_frame_fifo.v
  kd_frame_fifo_ram.v kd_frame_fifo_writer.v kd_clk_monitor.v kd_host_tx.v"
CDC_RTL="kd_sync.v kd_rst_sync.v kd_pulse_sync.v kd_handshake.v kd_clk_monitor.v"

total_passed=0
total_failed=0

run() {
  name=$1
  shift
  log=$BUILD/$name.log
  if ! iverilog -g2005 -I"$RTL_DIR" -o "$BUILD/$name.vvp" "$@" > "$log" 2>&1; then
    echo "$name: compile failed, see $log"
    total_failed=$((total_failed + 1))
    return
  fi
  timeout 1800 vvp -n "$BUILD/$name.vvp" >> "$log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "$name: no result line, see $log"
    total_failed=$((total_failed + 1))
    return
  fi
  grep "^FAIL" "$log" | head -n 20
  echo "$name: $line"
  total_passed=$((total_passed + ${line%% passed*}))
  failed=${line#*passed, }
  total_failed=$((total_failed + ${failed%% failed}))
}

port_files=""
for f in $PORT_RTL; do port_files="$port_files $RTL_DIR/$f"; done
cdc_files=""
for f in $CDC_RTL; do cdc_files="$cdc_files $RTL_DIR/$f"; done

run cdc "$ROOT/tb/unit/port/tb_kd_cdc.v" $cdc_files
run port_wan "$ROOT/tb/unit/port/tb_kd_port.v" $port_files
run port_client -DCLIENT_PORT "$ROOT/tb/unit/port/tb_kd_port.v" $port_files

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
