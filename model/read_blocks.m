-- Block accounting of one read

const
  BLOCKS: 6;
  PIECE_BLOCKS: 3;
  FULL_BLOCK: 4;
  MAX_PAYLOAD: 2 * FULL_BLOCK;
  INSIDE_SPLITS: 0;
  EXTRA_SPLIT: false;
  PIECES: BLOCKS + INSIDE_SPLITS + 2;

type
  Block: 0..BLOCKS - 1;
  BlockCount: 0..BLOCKS;
  PieceLength: 1..PIECE_BLOCKS;
  Weight: 1..FULL_BLOCK;
  Cut: 0..FULL_BLOCK - 1;
  Bytes: 0..BLOCKS * FULL_BLOCK;
  PieceIndex: 0..PIECES - 1;
  PieceCount: 0..PIECES;

  PieceKind: enum { PIECE_OWN, PIECE_EXTRA, PIECE_REPEAT };

  -- A piece carries the blocks first, first - 1, ... of the read. Block 0
  -- holds the read's last byte, as in the RTL. A piece split inside a block
  -- leaves out the read's first start_cut units of its first block, or the
  -- last end_cut units of its last block.
  Piece: record
    present: boolean;
    first: Block;
    length: PieceLength;
    start_cut: Cut;
    end_cut: Cut;
    kind: PieceKind;
  end;

  Phase: enum { PHASE_SPLIT, PHASE_EXTRA, PHASE_REPEAT, PHASE_RUN };

var
  phase: Phase;
  read_blocks: BlockCount;
  weight: array [Block] of Weight;
  split_next: BlockCount;
  split_cut: Cut;
  inside_splits: 0..INSIDE_SPLITS;
  pieces: array [PieceIndex] of Piece;
  own_left: PieceCount;

  tag_live: boolean;
  recorded: array [Block] of boolean;
  remaining: Bytes;
  failed: boolean;

  -- ghost: an extra piece or a repeat arrived while the tag was live
  stray_seen: boolean;

  -- ghost: a piece split inside a block arrived while the tag was live, and
  -- the bytes that such pieces counted
  split_seen: boolean;
  split_counted: Bytes;

-- queries

function in_piece(p: Piece; b: Block): boolean;
begin
  return b <= p.first & b + p.length > p.first;
end;

function cut_bytes(b: Block; first: Block; length: PieceLength; start_cut: Cut; end_cut: Cut): 0..FULL_BLOCK;
var units: 0..FULL_BLOCK;
begin
  units := weight[b];
  if b = first then
    units := units - start_cut;
  end;
  if b + length = first + 1 then
    units := units - end_cut;
  end;
  return units;
end;

function block_bytes(p: Piece; b: Block): 0..FULL_BLOCK;
begin
  return cut_bytes(b, p.first, p.length, p.start_cut, p.end_cut);
end;

function is_split(p: Piece): boolean;
begin
  return p.start_cut > 0 | p.end_cut > 0;
end;

function piece_bytes(p: Piece): Bytes;
var sum: Bytes;
begin
  sum := 0;
  for b: Block do
    if in_piece(p, b) then
      sum := sum + block_bytes(p, b);
    end;
  end;
  return sum;
end;

-- Give the bytes of a run, or 0 when a cut leaves a block of it empty.
function run_bytes(first: Block; length: PieceLength; start_cut: Cut; end_cut: Cut): 0..PIECE_BLOCKS * FULL_BLOCK;
var sum: 0..PIECE_BLOCKS * FULL_BLOCK;
begin
  if start_cut >= weight[first] | end_cut >= weight[first + 1 - length]
     | (length = 1 & start_cut + end_cut >= weight[first]) then
    return 0;
  end;
  sum := 0;
  for b: Block do
    if b <= first & b + length > first then
      sum := sum + cut_bytes(b, first, length, start_cut, end_cut);
    end;
  end;
  return sum;
end;

function unrecorded_bytes(): Bytes;
var sum: Bytes;
begin
  sum := 0;
  for b: Block do
    if b < read_blocks & !recorded[b] then
      sum := sum + weight[b];
    end;
  end;
  return sum;
end;

function same_as_own(first: Block; length: PieceLength; start_cut: Cut; end_cut: Cut): boolean;
begin
  return exists k: PieceIndex do
    pieces[k].present & pieces[k].kind = PIECE_OWN
    & pieces[k].first = first & pieces[k].length = length
    & pieces[k].start_cut = start_cut & pieces[k].end_cut = end_cut
  end;
end;

procedure add_piece(first: Block; length: PieceLength; start_cut: Cut; end_cut: Cut; kind: PieceKind);
var placed: boolean;
begin
  placed := false;
  for k: PieceIndex do
    if !placed & !pieces[k].present then
      pieces[k].present := true;
      pieces[k].first := first;
      pieces[k].length := length;
      pieces[k].start_cut := start_cut;
      pieces[k].end_cut := end_cut;
      pieces[k].kind := kind;
      placed := true;
    end;
  end;
  assert placed "no room for a piece";
end;

procedure empty_piece(k: PieceIndex);
begin
  pieces[k].present := false;
  undefine pieces[k].first;
  undefine pieces[k].length;
  undefine pieces[k].start_cut;
  undefine pieces[k].end_cut;
  undefine pieces[k].kind;
end;

procedure clear_read();
begin
  phase := PHASE_SPLIT;
  read_blocks := 0;
  split_next := 0;
  split_cut := 0;
  inside_splits := 0;
  for b: Block do
    weight[b] := FULL_BLOCK;
    recorded[b] := false;
  end;
  for k: PieceIndex do
    empty_piece(k);
  end;
  own_left := 0;
  tag_live := false;
  remaining := 0;
  failed := false;
  stray_seen := false;
  split_seen := false;
  split_counted := 0;
end;

startstate "reset"
begin
  clear_read();
end;

-- read issue: its length and partial end blocks

ruleset blocks: 1..BLOCKS; first_weight: Weight; last_weight: Weight do
  rule "issue read"
    phase = PHASE_SPLIT & read_blocks = 0
    & (blocks = 1 -> first_weight = last_weight)
  ==>
  begin
    read_blocks := blocks;
    split_next := blocks;
    weight[blocks - 1] := first_weight;
    weight[0] := last_weight;
    tag_live := true;
    remaining := unrecorded_bytes();
  end;
end;

-- The completer's own split, from the read's first block down. A piece
-- that ends inside a block leaves the rest of that block to the next piece.

ruleset length: PieceLength; end_cut: Cut do
  rule "completer splits"
    phase = PHASE_SPLIT & split_next >= length
    & (end_cut = 0 | inside_splits < INSIDE_SPLITS)
    & run_bytes(split_next - 1, length, split_cut, end_cut) > 0
    & run_bytes(split_next - 1, length, split_cut, end_cut) <= MAX_PAYLOAD
  ==>
  var last: Block;
  begin
    last := split_next - length;
    add_piece(split_next - 1, length, split_cut, end_cut, PIECE_OWN);
    own_left := own_left + 1;
    if end_cut > 0 then
      inside_splits := inside_splits + 1;
      split_cut := weight[last] - end_cut;
      split_next := last + 1;
    else
      split_cut := 0;
      split_next := last;
    end;
    if split_next = 0 then
      phase := PHASE_EXTRA;
    end;
  end;
end;

-- one extra piece that overlaps the completer's pieces, or none

ruleset first: Block; length: PieceLength; start_cut: Cut; end_cut: Cut do
  rule "extra overlapping piece"
    phase = PHASE_EXTRA & first < read_blocks & first + 1 >= length
    & (EXTRA_SPLIT | (start_cut = 0 & end_cut = 0))
    & run_bytes(first, length, start_cut, end_cut) > 0
    & run_bytes(first, length, start_cut, end_cut) <= MAX_PAYLOAD
    & !same_as_own(first, length, start_cut, end_cut)
  ==>
  begin
    add_piece(first, length, start_cut, end_cut, PIECE_EXTRA);
    phase := PHASE_REPEAT;
  end;
end;

rule "no extra piece"
  phase = PHASE_EXTRA
==>
begin
  phase := PHASE_REPEAT;
end;

-- one exact repeat of a piece of the completer, or none

ruleset k: PieceIndex do
  rule "repeated piece"
    phase = PHASE_REPEAT & pieces[k].present & pieces[k].kind = PIECE_OWN
  ==>
  begin
    add_piece(pieces[k].first, pieces[k].length, pieces[k].start_cut, pieces[k].end_cut, PIECE_REPEAT);
    phase := PHASE_RUN;
  end;
end;

rule "no repeat"
  phase = PHASE_REPEAT
==>
begin
  phase := PHASE_RUN;
end;

-- completion arrival, in any order

ruleset k: PieceIndex do
  rule "piece arrives"
    phase = PHASE_RUN & pieces[k].present
  ==>
  var
    p: Piece;
    size: Bytes;
    new_bytes: Bytes;
    overlap: boolean;
    split: boolean;
    fits: boolean;
  begin
    p := pieces[k];
    empty_piece(k);
    if p.kind = PIECE_OWN then
      own_left := own_left - 1;
    end;

    if !tag_live then
      cover "piece of a freed tag dropped" true;
    else
      if p.kind != PIECE_OWN then
        stray_seen := true;
      end;
      size := piece_bytes(p);
      new_bytes := 0;
      overlap := false;
      split := is_split(p);
      for b: Block do
        if in_piece(p, b) then
          if recorded[b] then
            overlap := true;
          else
            new_bytes := new_bytes + block_bytes(p, b);
          end;
        end;
      end;

      -- judge, subtract and record
      fits := new_bytes <= remaining;
      if overlap | split then
        failed := true;
      end;
      if fits then
        remaining := remaining - new_bytes;
        if split then
          split_counted := split_counted + new_bytes;
        else
          for b: Block do
            if in_piece(p, b) then
              recorded[b] := true;
            end;
          end;
        end;
      end;
      if split then
        split_seen := true;
      end;

      if overlap & new_bytes > 0 & fits then
        cover "overlapping piece brings new blocks" true;
      end;
      if overlap & new_bytes = 0 then
        cover "repeat subtracts nothing" true;
      end;
      if p.length = 3 then
        cover "piece of three blocks" true;
      end;
      if overlap & size > remaining + new_bytes then
        cover "overlapping piece longer than the bytes remaining" true;
      end;

      -- free the tag on its last byte
      if remaining = 0 then
        if overlap then
          cover "read completed by an overlapping piece" true;
        end;
        tag_live := false;
      end;
    end;
  end;
end;

-- A new read starts when every piece has arrived, so that no state is stuck.
rule "read retired"
  phase = PHASE_RUN & (forall k: PieceIndex do !pieces[k].present end)
==>
begin
  clear_read();
end;

-- Properties. A piece split inside a block counts its bytes without
-- recording a block, so once a stray piece has also arrived the record no
-- longer tells which bytes were counted, and the last two checks then hold
-- only for reads without such a piece.

invariant "command fails only for an extra piece, a repeat or a split piece"
  failed -> stray_seen | split_seen;

invariant "split piece fails the command"
  split_seen -> failed;

invariant "bytes remaining equal the blocks not yet recorded"
  tag_live & !(stray_seen & split_seen) -> remaining + split_counted = unrecorded_bytes();

invariant "tag waits only for the completer's own pieces"
  phase = PHASE_RUN & own_left = 0 & !(stray_seen & split_seen) -> !tag_live;
