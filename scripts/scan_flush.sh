#!/bin/bash
# Scan shift flush through every chain of the final netlists of rsmp_top and rsmp_lane, in Icarus.
#   scripts/scan_flush.sh
# TOP_NETLIST, LANE_NETLIST, TOP_CHAIN_LIST and LANE_CHAIN_LIST name the inputs, FLUSH_OUT the build
# folder, CLOCK_TO_Q and STAGGER_DELAY (ns) the two delays that the models are given.
set -u

fail() {
  echo "FLUSH FAIL: $*"
  exit 1
}

top_netlist=${TOP_NETLIST:-build/rsmp_top/final.v}
lane_netlist=${LANE_NETLIST:-build/rsmp_lane/final.v}
top_chains=${TOP_CHAIN_LIST:-build/rsmp_top/chains.txt}
lane_chains=${LANE_CHAIN_LIST:-build/rsmp_lane/chains.txt}
out=${FLUSH_OUT:-build/checks/flush}
bench=tests/scan_flush/rsmp_scan_flush_tb.sv
clock_to_q=${CLOCK_TO_Q:-0.1}
stagger_delay=${STAGGER_DELAY:-0.05}
pdk=${PDK_ROOT:?PDK_ROOT is not set}
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
package=rtl/rsmp_pkg.sv

for file in "$top_netlist" "$lane_netlist" "$top_chains" "$lane_chains" "$bench" "$package" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -r "$file" ] || fail "missing input $file"
done
mkdir -p "$out" || fail "cannot make $out"

# CHAIN LENGTHS
# Scan port k serves top chain k, then lane n's chain c at TOP_CHAINS + n x LANE_CHAINS + c.
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' $package)
lane_count=$(sed -n 's/.*parameter int LANE_CHAINS *= *\([0-9]*\).*/\1/p' $package)
top_count=$(sed -n 's/.*parameter int TOP_CHAINS *= *\([0-9]*\).*/\1/p' $package)
[ -n "$lanes" ] && [ -n "$lane_count" ] && [ -n "$top_count" ] || fail "no chain counts in $package"
chains=$((lanes * lane_count + top_count))

count_chains() {
  awk -v expect="$2" '
    NF >= 3 && $1 ~ /^[0-9]+$/ { flops[$1]++ }
    END {
      for (chain = 0; chain < expect; chain++) {
        if (!(chain in flops)) exit 1
        print flops[chain]
      }
      for (chain in flops) if (chain + 0 >= expect) exit 1
    }' "$1"
}
top_lengths=$(count_chains "$top_chains" "$top_count") || fail "$top_chains does not hold chains 0 to $((top_count - 1))"
lane_lengths=$(count_chains "$lane_chains" "$lane_count") || fail "$lane_chains does not hold chains 0 to $((lane_count - 1))"
{
  echo "$top_lengths"
  for ((lane = 0; lane < lanes; lane++)); do echo "$lane_lengths"; done
} > "$out/lengths.txt"
[ "$(wc -l < "$out/lengths.txt")" -eq "$chains" ] || fail "$out/lengths.txt does not hold $chains lengths"

# CELL MODELS
# The kit's models have no delay, so a flop behind a deeper branch of a clock tree would take its
# neighbour's new bit. Sequential outputs get CLOCK_TO_Q, and the shift stagger's inverters (only
# those, by defparam) get STAGGER_DELAY each, so that the groups shift on staggered edges as built.
awk -v q="$clock_to_q" '
  /^module / { name = $2; sub(/\(.*/, "", name) }
  name ~ /^sg13g2_(s?df|dl[lh])/ && $1 ~ /^buf$/ && $0 ~ /\(Q(_N)?,/ { sub(/buf /, "buf #(" q ") ") }
  name == "sg13g2_inv_1" && $0 ~ /^\tnot \(Y, A\);/ { print "\tparameter real DELAY = 0.0;"; sub(/not /, "not #(DELAY) ") }
  { print }' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_flush.v" || fail "cannot write the cell models"
delayed=$(grep -c 'buf #('"$clock_to_q"') (Q' "$out/sg13g2_stdcell_flush.v")
grep -q 'not #(DELAY) (Y, A)' "$out/sg13g2_stdcell_flush.v" || fail "sg13g2_inv_1 model did not take its delay"
for cell in sg13g2_sdfrbp_1 sg13g2_dllrq_1; do
  awk -v cell="$cell" '$1 == "module" && ($2 == cell || index($2, cell "(") == 1) { inside = 1 } inside && /^endmodule/ { exit } inside' \
    "$out/sg13g2_stdcell_flush.v" | grep -q 'buf #('"$clock_to_q"') (Q,' || fail "$cell model did not take CLOCK_TO_Q"
done

grep -o '^ *sg13g2_inv_1 \\u_stagger_[a-z0-9]*\.g_step\[[0-9]*\]\.u_delay ' "$top_netlist" \
  | awk -v d="$stagger_delay" '{ print "defparam dut." $2 " .DELAY = " d ";" }' > "$out/stagger_delays.vh"
stagger_cells=$(wc -l < "$out/stagger_delays.vh")
[ "$stagger_cells" -gt 0 ] || fail "no stagger delay cells (u_stagger_*.g_step[*].u_delay) in $top_netlist"
awk '/^endmodule/ && !done { while ((getline line < delays) > 0) print "  " line; done = 1 } { print }' \
  delays="$out/stagger_delays.vh" "$bench" > "$out/rsmp_scan_flush_tb.sv" || fail "cannot write the bench"

# BUILD AND RUN
{
  echo "$top_netlist"
  echo "$lane_netlist"
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$out/sg13g2_stdcell_flush.v"
  echo "$out/rsmp_scan_flush_tb.sv"
} > "$out/files.f"
while read -r file; do
  [ -r "$file" ] || fail "missing source $file"
done < "$out/files.f"

max_length=$(sort -n "$out/lengths.txt" | tail -1)
iverilog -g2012 -DFUNCTIONAL -s rsmp_scan_flush_tb -P rsmp_scan_flush_tb.CHAINS=$chains \
  -P rsmp_scan_flush_tb.MAX_LENGTH=$((max_length + 16)) \
  -o "$out/flush.vvp" -c "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "iverilog could not build the bench, see $out/build.log"; }
echo "note: $chains chains, $stagger_cells stagger inverters at $stagger_delay ns, clock to Q $clock_to_q ns on $delayed outputs"
vvp -n "$out/flush.vvp" +lengths="$out/lengths.txt" > "$out/run.log" 2>&1
status=$?
grep '^FLUSH' "$out/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/run.log"
grep -q '^FLUSH PASS' "$out/run.log" || fail "see $out/run.log"
count=$(grep -c '^FLUSH chain [0-9]* length [0-9]* ok' "$out/run.log")
[ "$count" -eq "$chains" ] || fail "$count of $chains chains reported ok"
echo "FLUSH PASS: $chains chains"
