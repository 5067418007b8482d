#!/bin/bash
# Four-state reset check of rsmp_top in Icarus, on the RTL or on a netlist.
#   scripts/xcheck_reset.sh                       RTL from design.json
#   NETLIST="top.v lane.v" scripts/xcheck_reset.sh  netlists with the kit's cell and SRAM models
# XCHECK_OUT sets the build folder, XCHECK_TB the bench, XCHECK_RTL a file list in place of design.json's.
set -u

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

out=${XCHECK_OUT:-build/checks/xcheck}
bench=${XCHECK_TB:-tests/xcheck/rsmp_xcheck_tb.sv}
pdk=${PDK_ROOT:?PDK_ROOT is not set}
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out" || fail "cannot make $out"

# SOURCES
if [ -n "${NETLIST:-}" ]; then
  sources=$NETLIST
  label=netlist
else
  if [ -n "${XCHECK_RTL:-}" ]; then
    sources=$XCHECK_RTL
  else
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
      || fail "cannot read the file list of design.json"
  fi
  label=rtl
fi
[ -n "$sources" ] || fail "no source files"
for file in $sources; do
  [ -r "$file" ] || fail "missing source $file"
done

# RTL ELABORATION
# Icarus 13 cannot read this RTL (array parameters, variable selects in packed arrays), so Yosys
# elaborates it with read_slang and writes it out as plain Verilog processes, keeping every register
# with its reset as written. Kit cells and SRAMs stay instances and take the kit's models below.
if [ "$label" = rtl ]; then
  platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
  libraries="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    libraries="$libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  for file in $libraries; do
    [ -r "$file" ] || fail "missing library $file"
  done
  reads=""
  for file in $libraries; do reads="$reads read_liberty -lib $file;"; done
  TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "$reads read_slang --ignore-assertions --compat=vcs --top rsmp_top $sources; \
    hierarchy -check -top rsmp_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rsmp_top_rtl.v" > /dev/null 2>&1 \
    || { tail -20 "$out/elaborate.log"; fail "Yosys could not elaborate the RTL, see $out/elaborate.log"; }
  sources=$out/rsmp_top_rtl.v
fi

# The cell models need their primitives first; the SRAM models are functional only.
{
  for file in $sources; do echo "$file"; done
  echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$bench"
} > "$out/files_$label.f"
while read -r file; do
  [ -r "$file" ] || fail "missing source $file"
done < "$out/files_$label.f"

package=rtl/rsmp_pkg.sv
[ -r "$package" ] || fail "missing $package"
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' $package)
lane_chains=$(sed -n 's/.*parameter int LANE_CHAINS *= *\([0-9]*\).*/\1/p' $package)
top_chains=$(sed -n 's/.*parameter int TOP_CHAINS *= *\([0-9]*\).*/\1/p' $package)
[ -n "$lanes" ] && [ -n "$lane_chains" ] && [ -n "$top_chains" ] || fail "no chain counts in $package"
chains=$((lanes * lane_chains + top_chains))

# BUILD AND RUN
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s rsmp_xcheck_tb -P rsmp_xcheck_tb.SCAN_CHAINS=$chains \
  -o "$out/xcheck_$label.vvp" -c "$out/files_$label.f" > "$out/build_$label.log" 2>&1 \
  || { tail -20 "$out/build_$label.log"; fail "iverilog could not build the $label bench, see $out/build_$label.log"; }
vvp -n "$out/xcheck_$label.vvp" "$@" > "$out/run_$label.log" 2>&1
status=$?
grep '^XCHECK' "$out/run_$label.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out/run_$label.log"
grep -q '^XCHECK PASS$' "$out/run_$label.log" || fail "$label: see $out/run_$label.log"
echo "XCHECK PASS: $label"
