#!/bin/sh
set -u

source_dir=$1
patch_file=$2
work_dir=$3
here=$(cd "$(dirname "$0")" && pwd)

# TOOLS
for tool in yosys sby yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant proof: $tool is not on PATH"
    exit 1
  fi
done
if ! yosys -p 'help read_slang' > /dev/null 2>&1; then
  echo "mutant proof: yosys has no read_slang"
  exit 1
fi

# ORIGINAL
rm -rf "$work_dir"
mkdir -p "$work_dir/mutant/rtl" || exit 1
for file in rtl/osc_sat_count.sv rtl/osc_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv; do
  cp "$source_dir/$file" "$work_dir/" || exit 1
done
cp "$here/osc_sat_count_miter.sv" "$here/mutant_proof.sby" "$work_dir/" || exit 1

# MUTANT
# The copy is renamed so that both modules can be read into one design.
cp "$source_dir/rtl/osc_sat_count.sv" "$work_dir/mutant/rtl/" || exit 1
if ! patch -s -p1 -d "$work_dir/mutant" < "$patch_file"; then
  echo "mutant proof: $patch_file does not apply"
  exit 1
fi
if cmp -s "$work_dir/osc_sat_count.sv" "$work_dir/mutant/rtl/osc_sat_count.sv"; then
  echo "mutant proof: $patch_file changes nothing"
  exit 1
fi
sed 's/^module osc_sat_count (/module osc_sat_count_mutant (/' "$work_dir/mutant/rtl/osc_sat_count.sv" \
  > "$work_dir/osc_sat_count_mutant.sv"
if [ "$(grep -c '^module osc_sat_count_mutant (' "$work_dir/osc_sat_count_mutant.sv")" != 1 ]; then
  echo "mutant proof: the mutated module was not renamed"
  exit 1
fi

# PROOF
# sby stops its own engines at the time-out of the .sby file. The outer limit only catches a hang outside them.
cd "$work_dir" || exit 1
timeout -k 10 300 sby -f -d proof mutant_proof.sby > sby.log 2>&1
status=$?
grep -E 'summary: |DONE' sby.log | sed 's/^SBY *[0-9:]* \[proof\] //'
exit $status
