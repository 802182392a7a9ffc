#!/bin/sh
# Connection-state write of the measured one-range ACKs, the workload run with a probe inside the slice
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RETX_WORK:-$root/build/ack1_write}
limit=10

fail() {
    echo "ack1_write: FAIL $*"
    exit 1
}

command -v verilator >/dev/null || fail "no verilator"
mkdir -p "$work"
cd "$root" || fail "no $root"

# sources as the bench build takes them from the design file
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') ||
    fail "cannot read design.json"

# models and build, with the bench's Verilator options
"$root/scripts/cell_models.sh" "$work/models" TT || fail "no cell models"
rm -rf "$work/obj"
if ! timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
        --prefix Vbench --top-module retx_slice_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
        --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
        "$root/tb/models/fakeram7_64x256.sv" "$work/models/fakeram_256x128.v" "$work/models/fakeram_256x64.v" \
        "$work/models/clock_gates.v" $sources "$root/tb/probes/ack1_write_probe.sv" >"$work/build.log" 2>&1 ||
    ! timeout 600 make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >>"$work/build.log" 2>&1; then
    fail "build failed, see $work/build.log"
fi

# workload run
timeout 300 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111 >"$work/run.log" 2>&1
grep -E '^ack1_write: ' "$work/run.log"

# verdict
status=0
bench=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1)
if [ "$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$work/run.log"; then
    echo "ack1_write: FAIL the run did not end in BENCH PASS, see $work/run.log"
    status=1
fi
grep -q '^ack1_write: FAIL' "$work/run.log" && status=1
measured=$(sed -n 's/^ack1_write: measured \([0-9]*\)$/\1/p' "$work/run.log")
found=$(grep -c '^ack1_write: conn .* write +' "$work/run.log")
notes=$(grep -c '\] ack1 on conn ' "$work/run.log")
if [ -z "$measured" ] || [ "$measured" -eq 0 ] || [ "$found" -ne "$measured" ] || [ "$notes" -ne "$measured" ]; then
    echo "ack1_write: FAIL ${measured:-no} measured ACKs, $found writes found, $notes measured by the bench"
    status=1
fi
worst=$(sed -n 's/^ack1_write: conn .* write +\([0-9]*\) .*/\1/p' "$work/run.log" | sort -n | tail -1)
if [ -z "$worst" ]; then
    echo "FIGURE ack1_write_cycles none"
    exit 1
fi
echo "FIGURE ack1_write_cycles $worst"
if [ "$worst" -gt "$limit" ]; then
    echo "ack1_write: FAIL the write comes $worst cycles after the beat, above $limit"
    status=1
fi
exit $status
