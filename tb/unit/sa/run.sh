#!/bin/sh
# SA table and statistics testbench, both variants, then one planted fault.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SA_BUILD:-$root/build/sa/tb}
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

rtl="rtl/kd_sa_table.v rtl/kd_sa_tx.v rtl/kd_sa_rx.v rtl/kd_sa_ram.v rtl/kd_stats.v"
passed=0
failed=0

# simulate NAME VARIANT FILES...
simulate() {
  name=$1; variant=$2; shift 2
  if ! iverilog -g2012 -I rtl -I tb/unit/sa -P tb_sa.VARIANT=$variant -o "$out/$name.vvp" \
       tb/unit/sa/tb_sa.v "$@" >"$out/$name.build.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.build.log"
    return 1
  fi
  timeout 1200 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  if ! tail -n 3 "$out/$name.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "FAIL $name: no closing line, see $out/$name.log"
    return 1
  fi
  return 0
}

for variant in 0 1; do
  name=$([ $variant = 0 ] && echo std || echo xpn)
  if simulate $name $variant $rtl; then
    grep -E '^(PASS|FAIL) ' "$out/$name.log" | sed "s/^/$name: /"
    p=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$out/$name.log" | tail -1)
    f=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$out/$name.log" | tail -1)
    passed=$((passed + p))
    failed=$((failed + f))
  else
    failed=$((failed + 1))
  fi
done

# PLANTED FAULT: the verdict no longer waits for a write to its SA
planted=$out/planted
mkdir -p "$planted"
sed 's/queue_count != 3'"'"'d0 \&\& !verdict_blocked/queue_count != 3'"'"'d0/' \
  rtl/kd_sa_rx.v >"$planted/kd_sa_rx.v"
if cmp -s rtl/kd_sa_rx.v "$planted/kd_sa_rx.v"; then
  echo "FAIL planted: the fault did not apply"
  failed=$((failed + 1))
elif simulate planted 0 rtl/kd_sa_table.v rtl/kd_sa_tx.v "$planted/kd_sa_rx.v" rtl/kd_sa_ram.v rtl/kd_stats.v &&
     grep -q '^FAIL verdicts back to back and spaced' "$out/planted.log"; then
  echo "PASS planted: missing verdict stall caught by \"verdicts back to back and spaced\""
  passed=$((passed + 1))
else
  echo "FAIL planted: missing verdict stall not caught"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
