#!/usr/bin/env bash
# ASAP7 library set without SLVT: RVT and LVT cells, SS, TT and FF
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7
out=${1:-build/libset}
vts="R L"

rm -rf "$out"
mkdir -p "$out/lib"

# Standard-cell Liberty by corner
# The families and releases are the ones the platform's own configuration names
# for each threshold, so the set is the stock one with SLVT taken out.
families="AO_nldm_211120 INVBUF_nldm_220122 OA_nldm_211120 SEQ_nldm_220123 SIMPLE_nldm_211120"
for corner in SS TT FF; do
  list="$out/$(echo $corner | tr A-Z a-z).lib.list"
  : > "$list"
  for vt in $vts; do
    for family in $families; do
      name=${family%%_*}
      release=${family#*_}
      source=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_${release}.lib* 2>/dev/null || true)
      if [ "$(echo "$source" | wc -w)" -ne 1 ]; then
        echo "libset: expected one Liberty file for $name ${vt}VT $corner, found: '$source'" >&2
        exit 1
      fi
      copy="$out/lib/$(basename "${source%.gz}")"
      case $source in
        *.gz) gzip -dc "$source" > "$copy" ;;
        *) cp "$source" "$copy" ;;
      esac
      realpath "$copy" >> "$list"
    done
  done
done

# Macros, typical view only
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$out/lib/"
  realpath "$out/lib/$macro.lib"
done > "$out/macros.lib.list"
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
  echo "$platform/lef/$macro.lef"
done > "$out/macros.lef.list"

# LEF and GDS, technology first
{
  echo "$platform/lef/asap7_tech_1x_201209.lef"
  for vt in $vts; do echo "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
} > "$out/lef.list"
for vt in $vts; do echo "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"; done > "$out/gds.list"

# Flops without a scan twin
# The scan flops (SDFH, SDFL) have only QN and no asynchronous controls, so the
# Q-output x4 flops and the set/reset flop could never be swapped.
for vt in $vts; do
  for cell in DFFHQx4 DFFLQx4 DFFASRHQNx1; do
    echo "${cell}_ASAP7_75t_${vt}"
  done
done > "$out/dont_use.txt"

# Check: every listed file exists and holds no SLVT cell
failed=0
while read -r file; do
  if [ ! -s "$file" ]; then
    echo "libset: missing or empty: $file" >&2
    failed=1
  fi
done < <(cat "$out"/*.lib.list "$out"/*.lef.list "$out/gds.list")

while read -r file; do
  case $file in
    *SLVT*|*_SL_*) echo "libset: SLVT file in the set: $file" >&2; failed=1 ;;
  esac
  found=$(grep -a -c -E '_ASAP7_75t_SL\b' "$file" || true)
  if [ "$found" -ne 0 ]; then
    echo "libset: $found SLVT cell references in $file" >&2
    failed=1
  fi
done < <(cat "$out"/*.lib.list "$out/lef.list" "$out/gds.list")

while read -r cell; do
  if ! grep -q -E "cell *\\( *$cell\\b" "$out"/lib/asap7sc7p5t_SEQ_*_SS_*.lib; then
    echo "libset: don't-use cell $cell is not in the library" >&2
    failed=1
  fi
done < "$out/dont_use.txt"

if [ $failed -ne 0 ]; then
  echo "libset: FAILED, the set is not SLVT-free or not complete" >&2
  exit 1
fi
echo "libset: $(cat "$out"/ss.lib.list | wc -l) Liberty files a corner, $(wc -l < "$out/lef.list") LEF, $(wc -l < "$out/gds.list") GDS, no SLVT cell, in $out"
