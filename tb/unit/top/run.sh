#!/bin/bash
# Run the top unit testbench
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/top
mkdir -p "$out"
rm -f "$out"/*.log

echo "building the top unit bench"
if ! make -j2 -C "$root/tb/unit/top" build; then
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running"
make -j2 -C "$root/tb/unit/top" all

passed=0
failed=0
for test in regs arm verdict burst traffic stalls throughput queue resets records retx_hold port_reset queue_hold bready_reset ack_reset beat_buffers arm_race; do
  log=$out/$test.log
  if grep -q "^TEST $test PASS" "$log" 2>/dev/null; then
    passed=$((passed + 1))
    echo "PASS $test: $(grep "^TEST $test:" "$log" | sed "s/^TEST [a-z_]*: //")"
  else
    failed=$((failed + 1))
    echo "FAIL $test (see $log)"
  fi
  grep "^FIGURE" "$log" 2>/dev/null
done

# Output registers of the AXI W and descriptor ports, checked on the synthesized modules
if "$root/tb/unit/top/port_regs.sh"; then
  passed=$((passed + 1))
  echo "PASS port_regs"
else
  failed=$((failed + 1))
  echo "FAIL port_regs (see $out/port_regs_*.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
