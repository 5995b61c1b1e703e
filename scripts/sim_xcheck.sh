#!/usr/bin/env bash
# Four-state Icarus run of the whole RTL; fails when an output of lfu is X or Z after reset or IRQ_ENABLE is not 0
set -euo pipefail

# The design comes from this checkout unless another root is given
here=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$here}" && pwd)
bench=$here/tests/xcheck/lfu_xcheck_tb.sv
out=$here/build/xcheck
mkdir -p "$out"

fail() {
  echo "sim_xcheck: FAIL $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The clock gate cell is simulated from the kit's own model, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "kit cell model $cells not found"
[ -f "$root/rtl/files.f" ] || fail "$root/rtl/files.f not found"

# File list: one source per line, +incdir+ allowed, comments and blank lines skipped
sources=()
includes=()
while read -r line || [ -n "$line" ]; do
  line=${line%%//*}
  line=${line%"${line##*[![:space:]]}"}
  case "$line" in
    "" | "#"*) ;;
    +incdir+*) includes+=("-I" "${line#+incdir+}") ;;
    -* | +*) fail "rtl/files.f: cannot read '$line'" ;;
    *) [ -f "$root/$line" ] || fail "rtl/files.f names $line, which does not exist"
       sources+=("$line") ;;
  esac
done < "$root/rtl/files.f"
[ ${#sources[@]} -gt 0 ] || fail "rtl/files.f lists no source"

models=("$root"/rtl/models/*.v)
[ -f "${models[0]}" ] || fail "no macro model in rtl/models"

# The bench comes first so that its timescale holds for the RTL
cd "$root"
if ! iverilog -g2012 -s lfu_xcheck_tb -o "$out/lfu_xcheck.vvp" "${includes[@]}" \
    "$bench" "${sources[@]}" "${models[@]}" "$cells" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "Icarus could not compile the design, see $out/compile.log"
fi

status=0
timeout 300 vvp -n "$out/lfu_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep "XCHECK\|^checked" "$out/sim.log" || true
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"
grep -q "XCHECK FAIL" "$out/sim.log" && fail "unknown output or wrong register state after reset, see $out/sim.log"
[ "$(grep -v 'finish called' "$out/sim.log" | tail -n 1)" = "XCHECK PASS" ] || fail "no verdict in $out/sim.log"

echo "sim_xcheck: pass"
