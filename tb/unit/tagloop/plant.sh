#!/bin/sh
# Planted faults for the tag loop unit test
#
# Each fault is one text replacement in a copy of the RTL. It counts as caught
# only on a FAIL line or an assertion error of the testbench group named with
# it, or, when expect is set, on a failure line that matches it. A run that
# crashes, times out or ends without such a line is a miss.

set -u

build=${PLANT_BUILD:-build/tagloop/planted}
sources="rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv rtl/core/read_issuer.sv \
         rtl/core/completion_reorder.sv tb/unit/tagloop/tagloop_tb.sv"
caught=0
missed=0

# name, file in rtl/core, group, then pairs of original text and replacement
expect=
only=${1:-}
plant() {
  name=$1 file=$2 group=$3
  shift 3
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  compile="verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY -Irtl/pkg \
           -Itb/unit/common -j 2 --top-module tagloop_tb -Mdir build/sim $sources"
  run="build/sim/Vtagloop_tb +test=$group +seed=1"
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t%s\t%s\t%s\t\n' "$group" "$compile" "$run" "$expect"
    return
  fi
  if [ -n "$expect" ]; then
    verdict="--expect"
  else
    verdict="--failures"
  fi
  if python3 scripts/plant.py --prefix plant: --work "$build/$name" --file "rtl/core/$file" \
       --build "$compile" --run "$run" --timeout 1200 $verdict ${expect:+"$expect"} -- "$name" "$@"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
}

# Run each group that the faults name once on the unplanted tree, and plant
# nothing if one fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  mkdir -p "$build"
  PLANT_LISTING=1 sh "$0" "$@" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --prefix "plant: baseline" --work "$build/baseline" --checks "$build/checks.tsv" \
    --jobs 2 --timeout 1200 || exit 1
fi

plant lower_address_from_slot read_issuer.sv directed \
  "expected_end = {fields.address_low, 2'b00}" "expected_end = {fields.slot_offset[4:0], 2'b00}"
plant placement_without_offset completion_reorder.sv random \
  "entry.slot_offset + 10'(offset_bytes[9:2])" "entry.slot_offset"
plant byte_count_against_remaining completion_reorder.sv model \
  "lookup_range_fault || !fits;" "lookup_range_fault || !fits || header_byte_count > remaining_bytes;"
plant grant_quarantined_tag read_issuer.sv model \
  "free_kept = relink ? '1 : free_map | released;" "free_kept = relink ? '1 : free_map | released | quarantine_map;"
plant credit_one_header_short read_issuer.sv directed \
  "read_credit = 6'(blocks) + 6'((first_bytes" "read_credit = 6'(blocks) - 6'd1 + 6'((first_bytes"
plant quarantine_credit_leak read_issuer.sv directed \
  "credit_free <= credit_free + (release_valid ? 10'(release_credit) : 10'd0)" \
  "credit_free <= credit_free + (release_valid && live_map[release_index] ? 10'(release_credit) : 10'd0)"
plant timeout_at_zero_remaining read_issuer.sv model \
  "scan_expired && scan_live && scan_outstanding" "scan_expired && scan_live"
plant no_quarantine_timeout read_issuer.sv model \
  "assign quarantine_expired = link_up &&" "assign quarantine_expired = 1'b0 &&"
plant retire_on_link_loss_edge read_issuer.sv model \
  "if (!link_up)
      retire_now" "if (link_up && !rx_link_up)
      retire_now" \
  "link_up && rx_link_up && !retrain_pending" "link_up && !retrain_pending"
plant no_retired_fetch_done completion_reorder.sv directed \
  "assign scan_report = !header &&" "assign scan_report = 1'b0 &&"
plant no_late_piece_fetch_done completion_reorder.sv directed \
  "(tag_quarantined || (tag_live && (fail || last_piece)))" "(tag_live && (fail || last_piece))"
plant abort_keeps_slots completion_reorder.sv directed \
  "slot_state[slot] <= SLOT_DEAD;" "slot_state[slot] <= slot_state[slot];"
plant no_block_check completion_reorder.sv directed \
  "malformed       = other_fault || beat_overlap;" "malformed       = other_fault;"
plant length_from_field completion_reorder.sv header \
  "arriving_bytes = arriving_payload_bytes;" "arriving_bytes = {cpl_data[9:0] == 10'h000, cpl_data[9:0], 2'b00};"
plant header_misses_timeout read_issuer.sv header \
  "(!link_up_next || (lookup_index == scan_following && following_aged));" "!link_up_next;"
plant header_misses_link_loss read_issuer.sv header \
  "(!link_up_next || (lookup_index == scan_following" "(1'b0 || (lookup_index == scan_following"
plant repeat_counted completion_reorder.sv directed \
  "(unsuccessful || (fits && !beat_repeat))" "(unsuccessful || fits)" \
  "10'(remaining_bytes - beat_new_bytes)" "10'(remaining_bytes - header_bytes)"

# the record of a piece's first block read without the end gap's carry
expect='completion_reorder .*the direct sums give'
plant new_bytes_without_carry completion_reorder.sv overlap \
  "arriving_position_recorded = arriving_first_carry ? arriving_base_recorded[2:0] : arriving_base_recorded[3:1];" \
  "arriving_position_recorded = arriving_base_recorded[3:1];"
expect=

# the next header taken in the clock after a completion without payload
expect='completion_reorder .*in the clock of the update of tag|FAIL completion without data.*(neither timed out nor quarantined|no timeout, and no update)'
plant header_only_no_gap completion_reorder.sv header \
  "assign cpl_ready = !reset && !(beat_valid && beat_sop && beat_eop);" "assign cpl_ready = !reset;"
expect=

# Fill pieces. The fill group keeps its own listed failures, so each of
# these faults must show a failure line of its own kind.

# a fill's first row enables every lane
expect='FAIL 20-byte block.*row 1 of slot [0-7] mixes 3 fill lanes with 1 completion lanes'
plant fill_first_row_all_lanes completion_reorder.sv fill \
  "piece_first_lanes <= 4'hF << queue_first[queue_head][1:0];" "piece_first_lanes <= 4'hF;"

# a fill's last row enables every lane
expect='FAIL data and fill.*mixes [0-9] fill lanes with [0-9] completion lanes'
plant fill_last_row_all_lanes completion_reorder.sv fill \
  "piece_last_lanes  <= 4'hF >> ~queue_last[queue_head][1:0];" "piece_last_lanes  <= 4'hF;"

# a fill row takes the write port from a completion row
expect='FAIL (data and fill|20-byte block).*(written 0 times|differs|byte for byte)'
plant fill_over_completion completion_reorder.sv fill \
  "assign fill_write      = piece_active && !row_write && !piece_abort;" \
  "assign fill_write      = piece_active && !piece_abort;"

# fill rows write the completion data path instead of zeros
expect='FAIL .*fill row [0-9]+ of slot [0-9]+ writes'
plant fill_not_zero completion_reorder.sv fill \
  "write_data        <= fill_write ? '0 : row_data;" "write_data        <= row_data;"

# fill bytes counted in doublewords
expect='FAIL .*fill_bytes rose by'
plant fill_bytes_in_dwords completion_reorder.sv fill \
  "fill_bytes <= fill_bytes + 32'({write_fill_dwords, 2'b00});" "fill_bytes <= fill_bytes + 32'(write_fill_dwords);"

# fill rows not counted toward their unit
expect='FAIL units all fill.*(did not drain|drained 0 of)'
plant fill_not_counted completion_reorder.sv fill \
  "assign fill_counts    = write_valid && write_fill && slot_state[write_slot] == SLOT_FILLING;" \
  "assign fill_counts    = 1'b0;"

# Review case B1: fill rows go on after the abort and count in the aborted
# slot, which then completes and is handed off
expect='FAIL abort .*(handed after its abort|while queued|while the slot is)'
plant fill_counted_after_abort completion_reorder.sv fill \
  "assign fill_write      = piece_active && !row_write && !piece_abort;" \
  "assign fill_write      = piece_active && !row_write;" \
  "      if (piece_abort)
        piece_active <= 1'b0;
" "" \
  "slot_state[write_slot] == SLOT_FILLING;" \
  "(slot_state[write_slot] == SLOT_FILLING || slot_state[write_slot] == SLOT_DEAD);"

# a fill piece passed before its unit has a slot
expect='FAIL .*(fill piece of command [0-9]+ unit [0-9]+ for slot|while the slot is SEEN_QUEUED|handed off as command)'
plant fill_before_slot read_issuer.sv fill \
  "assign fill_valid = request_fill_valid && (slot_available || !request_unit_start) && !abort_fill;" \
  "assign fill_valid = request_fill_valid && !abort_fill;"

# a unit started by a fill never allocated
expect='FAIL .*(fill piece of command [0-9]+ unit [0-9]+ for slot|did not drain)'
plant fill_without_allocation read_issuer.sv fill \
  "assign slot_allocate         = (grant || fill_taken) && request_unit_start;" \
  "assign slot_allocate         = grant && request_unit_start;"
expect=

[ -n "${PLANT_LISTING:-}" ] && exit 0
echo "plant: $caught caught, $missed missed"

# fail a run that planted nothing, such as one given an unknown name
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
