#!/bin/sh
# Mutant equivalence proofs and their bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutant_proofs}
shift $(($# > 0 ? 1 : 0))
only=" $* "
mkdir -p "$work"
cases=$root/tests/cases/mutants
proofs=$root/scripts/proofs
failed=0

# Run one proof and record its verdict
prove() {
  name=$1
  shift
  case "$only" in
    "  " | *" $name "*) ;;
    *) return ;;
  esac
  echo "proofs: $name"
  if python3 "$root/scripts/mutant_proof.py" --work "$work/$name" --engine "smtbmc yices" "$@" \
      > "$work/$name.log" 2>&1; then
    echo "proofs: $name passed ($(grep -o 'sby exit.*' "$work/$name.log"))"
  else
    echo "proofs: $name FAILED, see $work/$name.log"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Two-lane draw
sequencer="--rtl swa_clock_gate.sv swa_sequencer.sv --depth 10 --match-registers"
fill_more="--top sequencer_fill_more --harness $proofs/sequencer_fill_more.sv $proofs/sequencer_lemmas.sv"

# Mutant 27, fill_more kept after the last fill
prove m27 --patch "$cases/27_fill_more_kept.patch" $fill_more $sequencer --differ fill_more
prove m27_bad --patch "$cases/24_fill_ahead_of_loads.patch" $fill_more $sequencer --differ fill_more \
  --bounded --expect fail

# Mutant 31, bit 11 of lane 0's row sum at 1 in the small-sum compare
normalizer="--top normalizer_small_sum --harness $proofs/normalizer_small_sum.sv
  --rtl swa_clock_gate.sv swa_normalizer.sv --match-registers"
datapath='operand_reciprocal.*|nibble_product.*|partial_(low|high).*|product\[.*|g_round.*|g_slice.*|slice|wr_data'
prove m31 --patch "$cases/31_small_sum_lane0_bit11.patch" $normalizer --differ "$datapath" --depth 16
prove m31_bad --patch "$cases/31_small_sum_lane0_bit7.patch" $normalizer --differ "$datapath" --depth 24 \
  --bounded --expect fail

# The mutant with wr_data compared in every cycle, which a long reset breaks
prove m31_every_cycle --patch "$cases/31_small_sum_lane0_bit11.patch" $normalizer --define PORTS_ONLY EVERY_CYCLE \
  --differ "$datapath" --depth 12 --bounded --expect fail

# The bad input again with the ports alone, to show the slice that changes
prove m31_bad_ports --patch "$cases/31_small_sum_lane0_bit7.patch" $normalizer --define PORTS_ONLY \
  --differ "$datapath" --depth 34 --bounded --expect fail

# Mutant 7, Q buffer 1 captures read data in every cycle. A bad input on the
# buffer alone shows only after two query heads, beyond 140 cycles, so the bad
# input adds the fill start of m27_bad to the mutant.
buffer="--top region_q1_read --harness $proofs/region_q1_read.sv $proofs/sequencer_lemmas.sv
  --rtl swa_clock_gate.sv swa_sequencer.sv swa_sram_256x256.sv --match-registers --depth 10"
q1_data='q1_rdata|g_unit\.u_q1\..*'
prove m07 --patch "$cases/07_region_q1_read_always.patch" $buffer --differ "$q1_data"
prove m07_bad --patch "$cases/07_read_always_fill_ahead.patch" $buffer --differ "$q1_data" --bounded --expect fail

# Mutant 94, lane 1's key register loads in every cycle
key="--top lane_key_enable --harness $proofs/lane_key_enable.sv --rtl swa_clock_gate.sv swa_lane.sv"
lane_data='key|part_(low|high|rest)|scale_(low|high)_product|score|score_integer|fraction|offset|offset_above'
lane_data="$lane_data"'|table_value|shift_(coarse|fine)|sum|res_acc|res_sum|coarse_mask|fine_mask'
lane_data="$lane_data"'|(half_(low|high)|quad_(low|high)|dot|scale_nibble_product|digit_select|weighted.*|acc|rise|weight'
lane_data="$lane_data"'|(sum_)?(coarse|fine)_select)\[.*'
prove m94 --patch "$cases/94_lane1_key_enable.patch" $key --match-registers --differ "$lane_data" --depth 4
prove m94_bad --patch "$cases/94_lane1_tag_enable.patch" $key --define PORTS_ONLY --depth 12 --bounded --expect fail
prove m94_bad_key --patch "$cases/94_lane1_key_skip_first.patch" $key --define PORTS_ONLY --depth 20 \
  --bounded --expect fail

# Mutant 101, lane 0's p*v register loads in every cycle
weighted="--top lane_weighted_enable --harness $proofs/lane_weighted_enable.sv --rtl swa_clock_gate.sv swa_lane.sv"
lane_acc='(weighted|acc)\[.*|res_acc'
prove m101 --patch "$cases/101_lane0_weighted_always.patch" $weighted --match-registers --differ "$lane_acc" --depth 8
prove m101_bad --patch "$cases/101_weighted_stage_early.patch" $weighted --define PORTS_ONLY --depth 20 \
  --bounded --expect fail

# The mutant with res_acc compared in every cycle, which a reset breaks
prove m101_every_cycle --patch "$cases/101_lane0_weighted_always.patch" $weighted --define PORTS_ONLY EVERY_CYCLE \
  --depth 12 --bounded --expect fail

# One-lane draw, the same harnesses at the derivative's lane count
one_lane="EUPORIE_SWA_PRODUCT_LANES=1"

# Mutant 28, fill_more kept after the last fill
prove l1_m28 --patch "$cases/28_fill_more_kept.patch" --define $one_lane $fill_more $sequencer --differ fill_more
prove l1_m28_bad --patch "$cases/24_fill_ahead_of_loads.patch" --define $one_lane $fill_more $sequencer \
  --differ fill_more --bounded --expect fail

# Mutant 26, bit 11 of the row sum at 1 in the small-sum compare
prove l1_m26 --patch "$cases/26_small_sum_bit11.patch" --define $one_lane $normalizer --differ "$datapath" --depth 16
prove l1_m26_bad --patch "$cases/26_small_sum_bit7.patch" --define $one_lane $normalizer --differ "$datapath" \
  --depth 24 --bounded --expect fail
prove l1_m26_every_cycle --patch "$cases/26_small_sum_bit11.patch" --define $one_lane PORTS_ONLY EVERY_CYCLE \
  $normalizer --differ "$datapath" --depth 12 --bounded --expect fail
prove l1_m26_bad_ports --patch "$cases/26_small_sum_bit7.patch" --define $one_lane PORTS_ONLY $normalizer \
  --differ "$datapath" --depth 34 --bounded --expect fail

# Mutant 7, Q buffer 1 captures read data in every cycle
prove l1_m07 --patch "$cases/07_region_q1_read_always.patch" --define $one_lane $buffer --differ "$q1_data"
prove l1_m07_bad --patch "$cases/07_read_always_fill_ahead.patch" --define $one_lane $buffer --differ "$q1_data" \
  --bounded --expect fail

# Mutant 96, lane 0's p*v register loads in every cycle. The lane has no
# lane-count parameter, so this repeats m101 on the one-lane patch.
prove l1_m96 --patch "$cases/96_lane0_weighted_always.patch" --define $one_lane $weighted --match-registers \
  --differ "$lane_acc" --depth 8

if [ "$failed" -ne 0 ]; then
  echo "proofs: $failed FAILED"
  exit 1
fi
echo "proofs: all passed"
