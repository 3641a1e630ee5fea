#!/bin/sh
# Planted faults in the SGL walk

set -u

only=${1:-}
build=build/sgl/planted
common="rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv"
passed=0
failed=0

# Edit the walker in a copy of the tree, run the SGL test on it and look for the expected line.
# Each original text must occur exactly once in the walker, or the plant fails.
# Compile without optimization, which saves a third of the build and costs little run time.
# plant <name> <expected line> <original> <replacement> [<original> <replacement> ...]
plant() {
  name=$1 expect=$2
  shift 2
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  compile="verilator --binary --timing -Wno-lint -Wno-style -Irtl/pkg -Itb/unit/common -Itb/unit/context -j 2 \
           --top-module sgl_tb -Mdir build/obj -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -GSEGMENT_LIMIT=16 -GCOMMANDS=300 \
           $common rtl/core/prp_sgl_walker.sv tb/unit/context/sgl_tb.sv"
  run="build/obj/Vsgl_tb +seed=1 ${run_arguments:-}"
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t%s\t%s\t%s\t\n' "sgl_tb +seed=1${run_arguments:+ $run_arguments}" "$compile" "$run" "$expect"
    return
  fi
  if python3 scripts/plant.py --work "$build/$name" --file rtl/core/prp_sgl_walker.sv \
       --build "$compile" --run "$run" --timeout 600 --expect "$expect" -- "$name" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Run the SGL test as each fault runs it once on the unplanted tree, and plant
# nothing if one run fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  mkdir -p "$build"
  PLANT_LISTING=1 sh "$0" "$@" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --work "$build/baseline" --checks "$build/checks.tsv" --jobs 2 --timeout 600 \
    || exit 1
fi

# extent cut at the unit end
plant unit_cut 'FAIL command .*: extent [0-9]+ is' \
  "assign unit_space   = 13'h1000 - {1'b0, data_done[11:0]};" "assign unit_space   = 13'h1000;"

# last-unit flag of an SGL extent
plant unit_last 'FAIL command .*: extent [0-9]+ is .* last 0 fill [01], expected .* last 1 fill [01]$' \
  "extent_unit_last   <= data_done[21:12] == last_unit;" "extent_unit_last   <= 1'b0;"

# command identifier of an SGL extent
plant extent_cid 'FAIL command .*: extent for command' \
  "extent_cid         <= cid;" "extent_cid         <= 16'h0;"

# a zero-length data block is emitted instead of skipped
# Zero-length Bit Buckets of the random lists trip the walker's own fill
# assertion first, so this run goes on past it to the bench's own line.
run_arguments=+verilator+error+limit+1000000
plant zero_length_emitted 'FAIL command .*: (extent [0-9]+ is|[0-9]+ extents, expected)' \
  "if (descriptor_length != 32'd0)
              state <= SGL_EMIT;" "if (1'b1)
              state <= SGL_EMIT;"
run_arguments=

# unknown type reported with the segment status
plant type_status 'FAIL command .*BAD_TYPE.*expected one error 11' \
  "sgl_code = SC_SGL_TYPE;" "sgl_code = SC_SGL_SEGMENT;"

# misaligned data block let through
plant block_alignment 'FAIL command .*BAD_BLOCK.*expected one error 0d' \
  "if (descriptor_length != 32'd0 && !descriptor_aligned) begin" "if (1'b0) begin"

# A data block past the command's length is let through. Its extents are sent,
# and the status stays 0x0F, because the wrapped remaining length then fails
# the check at the end of the list, so only the extents show the fault.
plant block_too_long 'FAIL command .*LONG.*: [0-9]+ extents, expected' \
  "end else if (descriptor_length > 32'(data_left)) begin" "end else if (1'b0) begin"

# a list that ends short let through
plant list_short 'FAIL command .*SHORT.*expected one error 0f' \
  "end else if (state == SGL_END && data_left != 0) begin" "end else if (1'b0) begin"

# a Segment descriptor before the end of its segment let through
plant segment_not_last 'FAIL command .*SEGMENT_NOT_LAST.*expected one error 0d' \
  "assign segment_legal      = descriptor_last && " "assign segment_legal      = "

# a Segment descriptor inside a last segment let through
plant segment_in_last 'FAIL command .*SEGMENT_IN_LAST.*expected one error 0d' \
  "descriptor_last && !last_segment && " "descriptor_last && "

# misaligned segment address let through
plant segment_alignment 'FAIL command .*BAD_SEGMENT_ADDRESS' \
  "&& descriptor_address[3:0] == 4'h0" "&& descriptor_address[1:0] == 2'h0"

# one segment more than the limit
plant limit_late 'FAIL command .*R10_LOOP.*past the walked segments' \
  "&& segments_walked < segment_bound;" "&& segments_walked <= segment_bound;"

# one segment fewer than the limit
plant limit_early 'FAIL command .*R10_LOOP.*fetched 15 times' \
  "&& segments_walked < segment_bound;" "&& segments_walked < segment_bound - 9'd1;"

# no segment limit, so a looping chain never ends
plant no_limit 'FAIL command .*walk hung' \
  "descriptor_length != 32'd0
                              && segments_walked < segment_bound;" "descriptor_length != 32'd0;"

# segment fetch runs to the end of the segment across the page end
plant fetch_page 'FAIL command .*crosses a page' \
  "if (segment_page_left < 9'd32)" "if (1'b0)"

# segment fetch cursor advanced by half a fetch
plant fetch_advance 'FAIL command .*fetch [0-9]+ at' \
  "segment_address <= segment_address + {54'h0, segment_chunk, 4'h0};" \
  "segment_address <= segment_address + {55'h0, segment_chunk, 3'h0};"

# a bad SGL reported but the walk carries on
plant error_without_stop 'FAIL command .*(walker not idle after its error|expected one error|walk hung)' \
  "|| start_bad_list || sgl_bad;" "|| start_bad_list;"

# segment fetch for another command
plant fetch_command 'FAIL command .*: fetch for command' \
  "fetch_command   <= command;
        fetch_address   <= segment_address;" "fetch_command   <= 5'd0;
        fetch_address   <= segment_address;"

# segment fetch not cut at the end of its segment
plant fetch_past_segment 'FAIL command .*(outside every segment|runs past its segment)' \
  "if (segment_left < 28'(segment_chunk))" "if (1'b0)"

# every fetch taken for the end of its segment
plant chunk_always_end 'FAIL command .*GOOD.*unexpected error' \
  "segment_chunk_end = segment_left == 28'(segment_chunk);" "segment_chunk_end = 1'b1;"

# a failed fetch used as if it had succeeded
plant failed_fetch_used 'FAIL command .*FETCH_ERROR.*(walker went idle after a failed fetch|unexpected error)' \
  "if (buffer_stale[descriptor_done_buffer] || descriptor_done_error)" "if (buffer_stale[descriptor_done_buffer])" \
  "halted <= 1'b1;" "halted <= 1'b0;"

# an SGL walk that neither stops at its error nor at the abort
plant error_and_abort_ignored 'FAIL command .*walker never ready' \
  "|| start_bad_list || sgl_bad;" "|| start_bad_list;" \
  "command_abort_slot == command && state != IDLE;" "command_abort_slot == command && state < SGL_NEXT;"

# a peeked Segment descriptor fetched ahead without its checks
plant peek_unchecked 'FAIL command .*(BAD_SEGMENT|SEGMENT_IN_LAST|OVER_LIMIT|LOOP).*(past the walked segments|fetch [0-9]+ at|runs past|crosses a page)' \
  "if ((descriptor_type == TYPE_SEGMENT || descriptor_type == TYPE_LAST_SEGMENT) && segment_legal) begin" \
  "if (descriptor_type == TYPE_SEGMENT || descriptor_type == TYPE_LAST_SEGMENT) begin"
# a segment fetched ahead fetched again when its descriptor is walked
plant peek_refetched 'FAIL command .*GOOD.*(fetch [0-9]+ at|past the walked segments)' \
  "if (!segment_ahead) begin" "if (1'b1) begin"
# The walker's own assertion on fill extents would stop these runs first, so
# its errors are let through to show that the test catches them too.
run_arguments=+verilator+error+limit+1000000

# a Bit Bucket cut at 4 KB of its own instead of at unit ends
plant bucket_unit_cut 'FAIL command .*: extent [0-9]+ is' \
  "assign unit_space   = 13'h1000 - {1'b0, data_done[11:0]};" \
  "assign unit_space   = descriptor_type[0] ? 13'h1000 : 13'h1000 - {1'b0, data_done[11:0]};"

# a Bit Bucket handed over whole, its length cut to the extent's 13 bits
plant bucket_whole 'FAIL command .*: (extent [0-9]+ is|[0-9]+ extents, expected|walk hung)' \
  "assign block_extent = descriptor_length[22:0]" "assign block_extent = descriptor_type[0] ? 13'(descriptor_length) : descriptor_length[22:0]"

run_arguments=

# Bit Bucket pieces not flagged as fills
plant bucket_fill_flag 'FAIL command .*: extent [0-9]+ is .* fill 0, expected .* fill 1$' \
  "extent_fill        <= descriptor_type[0];" "extent_fill        <= 1'b0;"

# a Bit Bucket's address checked for alignment
plant bucket_address_checked 'FAIL command .*GOOD.*unexpected error 0d' \
  "(descriptor_address[1:0] == 2'b00 || descriptor_type[0])" "(descriptor_address[1:0] == 2'b00)"

# a Bit Bucket's odd length let through
plant bucket_length_unchecked 'FAIL command .*BAD_BUCKET.*expected one error 0d' \
  "(descriptor_address[1:0] == 2'b00 || descriptor_type[0])
                              && descriptor_length[1:0] == 2'b00;" \
  "(descriptor_address[1:0] == 2'b00 && descriptor_length[1:0] == 2'b00) || descriptor_type[0];"

# Bit Buckets taken while disabled
plant bucket_always_enabled 'FAIL command .*BUCKET_DISABLED.*expected one error 11' \
  "(descriptor_type == TYPE_BIT_BUCKET && bucket_enable)" "(descriptor_type == TYPE_BIT_BUCKET)"

# the enable followed every clock instead of sampled at walk start
plant bucket_enable_every_clock 'FAIL command .*enable (1 then 0|0 then 1): (unexpected error 11|expected one error 11)' \
  "(descriptor_type == TYPE_BIT_BUCKET && bucket_enable)" "(descriptor_type == TYPE_BIT_BUCKET && bit_bucket_enable)"

# the enable sampled one clock before the walk start
plant bucket_enable_late 'FAIL command .*enable (1 then 0|0 then 1): (unexpected error 11|expected one error 11)' \
  "  logic        bucket_enable;
" "  logic        bucket_enable;
  logic        bucket_enable_previous;
  always_ff @(posedge clock) bucket_enable_previous <= bit_bucket_enable;
" \
  "bucket_enable <= bit_bucket_enable;" "bucket_enable <= bucket_enable_previous;"

# the register value truncated to the count's width instead of saturated
run_arguments=+saturation
plant limit_truncated 'FAIL command .*(GOOD|R10_LOOP)' \
  "segment_bound <= segment_limit > 32'd511 ? 9'd511 : segment_limit[8:0];" "segment_bound <= segment_limit[8:0];"
run_arguments=

# the idle flag left clear after a list's last segment
plant idle_after_list 'prp_sgl_walker .*idle flag 0' \
  "SGL_END: begin
          state <= IDLE;
          idle  <= 1'b1;" "SGL_END: begin
          state <= IDLE;"

[ -n "${PLANT_LISTING:-}" ] && exit 0
echo "$passed passed, $failed failed"

# fail a run that planted nothing, such as one given an unknown name
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
