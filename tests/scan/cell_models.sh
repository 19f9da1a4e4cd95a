#!/bin/bash
set -euo pipefail
platform=$1
output=$2
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ -e "${found[0]}" ] || { echo "no $group $vt library in $platform" >&2; exit 1; }
    libraries+=("${found[0]}")
  done
done
commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
mkdir -p "$(dirname "$output")"
# Liberty gives the clock gates no function; they keep the bench's own model.
yosys -q -p "${commands} write_verilog -noattr $output.new"
grep -q '^module SDFHx1_ASAP7_75t_L(' "$output.new"
grep -q '^module DLLx1_ASAP7_75t_L(' "$output.new"
mv "$output.new" "$output"
