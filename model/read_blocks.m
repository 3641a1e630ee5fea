-- Block accounting of one read

const
  BLOCKS: 6;
  PIECE_BLOCKS: 3;
  FULL_BLOCK: 4;
  MAX_PAYLOAD: 2 * FULL_BLOCK;
  PIECES: BLOCKS + 2;

type
  Block: 0..BLOCKS - 1;
  BlockCount: 0..BLOCKS;
  PieceLength: 1..PIECE_BLOCKS;
  Weight: 1..FULL_BLOCK;
  Bytes: 0..BLOCKS * FULL_BLOCK;
  PieceIndex: 0..PIECES - 1;
  PieceCount: 0..PIECES;

  PieceKind: enum { PIECE_OWN, PIECE_EXTRA, PIECE_REPEAT };

  -- A piece carries the blocks first, first - 1, ... of the read. Block 0
  -- holds the read's last byte, as in the RTL.
  Piece: record
    present: boolean;
    first: Block;
    length: PieceLength;
    kind: PieceKind;
  end;

  Phase: enum { PHASE_SPLIT, PHASE_EXTRA, PHASE_REPEAT, PHASE_RUN };

var
  phase: Phase;
  read_blocks: BlockCount;
  weight: array [Block] of Weight;
  split_next: BlockCount;
  pieces: array [PieceIndex] of Piece;
  own_left: PieceCount;

  tag_live: boolean;
  recorded: array [Block] of boolean;
  remaining: Bytes;
  failed: boolean;

  -- ghost: an extra piece or a repeat arrived while the tag was live
  stray_seen: boolean;

-- queries

function in_piece(p: Piece; b: Block): boolean;
begin
  return b <= p.first & b + p.length > p.first;
end;

function piece_bytes(p: Piece): Bytes;
var sum: Bytes;
begin
  sum := 0;
  for b: Block do
    if in_piece(p, b) then
      sum := sum + weight[b];
    end;
  end;
  return sum;
end;

function run_bytes(first: Block; length: PieceLength): 0..PIECE_BLOCKS * FULL_BLOCK;
var sum: 0..PIECE_BLOCKS * FULL_BLOCK;
begin
  sum := 0;
  for b: Block do
    if b <= first & b + length > first then
      sum := sum + weight[b];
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

function same_as_own(first: Block; length: PieceLength): boolean;
begin
  return exists k: PieceIndex do
    pieces[k].present & pieces[k].kind = PIECE_OWN
    & pieces[k].first = first & pieces[k].length = length
  end;
end;

procedure add_piece(first: Block; length: PieceLength; kind: PieceKind);
var placed: boolean;
begin
  placed := false;
  for k: PieceIndex do
    if !placed & !pieces[k].present then
      pieces[k].present := true;
      pieces[k].first := first;
      pieces[k].length := length;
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
  undefine pieces[k].kind;
end;

procedure clear_read();
begin
  phase := PHASE_SPLIT;
  read_blocks := 0;
  split_next := 0;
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

-- the completer's own split, from the read's first block down

ruleset length: PieceLength do
  rule "completer splits"
    phase = PHASE_SPLIT & split_next >= length
    & run_bytes(split_next - 1, length) <= MAX_PAYLOAD
  ==>
  begin
    add_piece(split_next - 1, length, PIECE_OWN);
    own_left := own_left + 1;
    split_next := split_next - length;
    if split_next = 0 then
      phase := PHASE_EXTRA;
    end;
  end;
end;

-- one extra piece that overlaps the completer's pieces, or none

ruleset first: Block; length: PieceLength do
  rule "extra overlapping piece"
    phase = PHASE_EXTRA & first < read_blocks & first + 1 >= length
    & run_bytes(first, length) <= MAX_PAYLOAD
    & !same_as_own(first, length)
  ==>
  begin
    add_piece(first, length, PIECE_EXTRA);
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
    add_piece(pieces[k].first, pieces[k].length, PIECE_REPEAT);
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
      for b: Block do
        if in_piece(p, b) then
          if recorded[b] then
            overlap := true;
          else
            new_bytes := new_bytes + weight[b];
          end;
        end;
      end;

      -- judge, subtract and record
      fits := new_bytes <= remaining;
      if overlap then
        failed := true;
      end;
      if fits then
        remaining := remaining - new_bytes;
        for b: Block do
          if in_piece(p, b) then
            recorded[b] := true;
          end;
        end;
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

-- properties

invariant "command fails only for an extra piece or a repeat"
  failed -> stray_seen;

invariant "bytes remaining equal the blocks not yet recorded"
  tag_live -> remaining = unrecorded_bytes();

invariant "tag waits only for the completer's own pieces"
  phase = PHASE_RUN & own_left = 0 -> !tag_live;
