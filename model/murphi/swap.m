-- scaled to 2 stop domains, frames of 2 words, force tables of 2 entries, a
-- host FIFO of 2 flits, tags modulo 3 and at most 2 resets per run. A reset
-- is one atomic step. Left out: a stale acknowledgment pulse still inside the
-- synchronizer flops, egress and credits, CTRL.enable, and FRAME_WORDS
-- changing during a frame.

const
  DOMAINS: 2;
  MASKS: 4;
  WORDS: 2;
  ENTRIES: 2;
  TAGS: 3;
  DEPTH: 2;
  RESETS: 2;

type
  domain_t: 0..DOMAINS-1;
  mask_t: 0..MASKS-1;
  half_t: 0..1;
  word_t: 0..WORDS-1;
  words_t: 0..WORDS;
  entry_t: 0..ENTRIES-1;
  entries_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  fill_t: 0..DEPTH;
  budget_t: 0..RESETS;

  flit_t: record
    header: boolean;
    last: boolean;
    tag: tag_t;
  end;

  table_t: record
    entry: array [entry_t] of tag_t;
    count: entries_t;
    full: boolean;
    tag: tag_t;
  end;

var
  resets_left: budget_t;

  -- swap controller and stop domains
  requesting: boolean;
  request: array [domain_t] of boolean;
  mask_taken: array [domain_t] of boolean;
  ack: array [domain_t] of boolean;
  ack_seen: array [domain_t] of boolean;

  -- bank-select replicas
  write_half: half_t;
  read_half: half_t;
  shadow_half: half_t;
  active_half: half_t;

  -- frame store
  frame: array [half_t] of array [word_t] of tag_t;
  written: words_t;
  write_tag: tag_t;
  read_count: words_t;
  read_next: words_t;
  read_tag: tag_t;

  -- host side
  host_next: entries_t;
  host_tag: tag_t;
  rx_open: boolean;
  rx_discard: boolean;
  fifo: array [0..DEPTH-1] of flit_t;
  fill: fill_t;

  -- force receiver and store
  receiving: boolean;
  received: entries_t;
  receive_tag: tag_t;
  table: array [half_t] of table_t;
  bus_pointer: entries_t;

procedure clear_table(h: half_t);
begin
  for e: entry_t do
    undefine table[h].entry[e];
  end;
  table[h].count := 0;
  table[h].full := false;
  undefine table[h].tag;
end;

procedure clear_fifo();
begin
  for i := 0 to DEPTH-1 do
    undefine fifo[i];
  end;
  fill := 0;
end;

procedure pop_fifo();
begin
  for i := 0 to DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[DEPTH-1];
  fill := fill - 1;
end;

procedure stop_receiving();
begin
  receiving := false;
  undefine received;
  undefine receive_tag;
end;

procedure core_reset();
begin
  requesting := false;
  for i: domain_t do
    request[i] := false;
    undefine mask_taken[i];
  end;

  write_half := 0;
  read_half := 1;
  active_half := 0;
  shadow_half := 1;

  for h: half_t do
    for w: word_t do
      undefine frame[h][w];
    end;
    clear_table(h);
  end;
  written := 0;
  write_tag := 0;
  read_count := 0;
  read_next := 0;
  undefine read_tag;

  clear_fifo();
  stop_receiving();
  bus_pointer := 0;
end;

function all_masked_low(m: mask_t): boolean;
begin
  for i: domain_t do
    if ((m >> i) & 1) = 1 & ack_seen[i] then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  resets_left := RESETS;
  for i: domain_t do
    ack[i] := false;
    ack_seen[i] := false;
  end;
  core_reset();

  host_next := 0;
  host_tag := 0;
  rx_open := false;
  rx_discard := false;
end;

-- stop domains
ruleset i: domain_t do
  rule "domain stops"
    request[i] & !ack[i]
  ==>
  begin
    ack[i] := true;
  end;

  rule "domain resumes"
    !request[i] & ack[i]
  ==>
  begin
    ack[i] := false;
  end;

  rule "acknowledgment synchronized"
    ack_seen[i] != ack[i]
  ==>
  begin
    if requesting & mask_taken[i] & ack_seen[i] then
      error "acknowledgment fell during a request";
    end;
    ack_seen[i] := ack[i];
  end;
end;

-- swap controller
-- every domain in the new mask must show its acknowledgment low before the
-- requests rise, which also covers a swap that a core reset abandoned
ruleset m: mask_t do
  rule "requests rise"
    !requesting
    & written = WORDS
    & read_next = read_count
    & !receiving
    & all_masked_low(m)
  ==>
  begin
    requesting := true;
    for i: domain_t do
      mask_taken[i] := ((m >> i) & 1) = 1;
      request[i] := mask_taken[i];
    end;
  end;
end;

rule "swap edge"
  requesting
  & forall i: domain_t do !mask_taken[i] | ack_seen[i] end
==>
var old_active: half_t;
begin
  for i: domain_t do
    if mask_taken[i] & !ack[i] then
      error "swap while a stopped domain runs";
    end;
  end;
  if read_next != read_count then
    error "swap before readout drained";
  end;
  if written != WORDS then
    error "swap before the frame is complete";
  end;

  write_half := 1 - write_half;
  read_half := 1 - read_half;
  old_active := active_half;
  active_half := shadow_half;
  shadow_half := old_active;

  read_count := written;
  read_next := 0;
  read_tag := write_tag;
  written := 0;
  write_tag := (write_tag + 1) % TAGS;

  clear_table(shadow_half);
  bus_pointer := 0;

  -- requests fall at the next edge
  requesting := false;
  for i: domain_t do
    request[i] := false;
    undefine mask_taken[i];
  end;
end;

-- probe frames
rule "assembler writes a word"
  written < WORDS
==>
begin
  frame[write_half][written] := write_tag;
  written := written + 1;
end;

rule "readout reads a word"
  read_next < read_count
==>
begin
  if frame[read_half][read_next] != read_tag then
    error "word read from another frame";
  end;
  read_next := read_next + 1;
end;

-- host packets
ruleset last: boolean do
  rule "host sends a flit"
    fill < DEPTH
    & (host_next > 0 | !last)
    & (host_next < ENTRIES | last)
  ==>
  var f: flit_t;
  begin
    f.header := host_next = 0;
    f.last := last;
    f.tag := host_tag;
    if last then
      host_next := 0;
      host_tag := (host_tag + 1) % TAGS;
    else
      host_next := host_next + 1;
    end;

    rx_open := !last;
    if rx_discard then
      if last then
        rx_discard := false;
      end;
    else
      fifo[fill] := f;
      fill := fill + 1;
    end;
  end;
end;

-- force receiver
rule "receiver starts a table"
  !receiving & fill > 0 & fifo[0].header
  & !table[shadow_half].full
  & !requesting
==>
begin
  receiving := true;
  received := 0;
  receive_tag := fifo[0].tag;
  pop_fifo();
end;

rule "header inside a force packet"
  receiving & fill > 0 & fifo[0].header
==>
begin
  error "header flit inside an open force packet";
end;

rule "receiver takes an entry"
  fill > 0 & !fifo[0].header
==>
var f: flit_t;
begin
  f := fifo[0];
  if !receiving then
    error "entry flit outside a force packet";
  end;
  if f.tag != receive_tag then
    error "entry flit of another packet";
  end;
  if shadow_half = active_half then
    error "receiver writes the active force half";
  end;
  pop_fifo();

  if received < ENTRIES then
    table[shadow_half].entry[received] := f.tag;
    received := received + 1;
  end;

  if f.last then
    if received = ENTRIES then
      for e: entry_t do
        if isundefined(table[shadow_half].entry[e])
           | table[shadow_half].entry[e] != receive_tag then
          error "committed table spans a swap";
        end;
      end;
      table[shadow_half].count := ENTRIES;
      table[shadow_half].full := true;
      table[shadow_half].tag := receive_tag;
    end;
    stop_receiving();
  end;
end;

-- force bus
rule "capture strobe"
  bus_pointer < ENTRIES
==>
begin
  if bus_pointer < table[active_half].count
     & table[active_half].entry[bus_pointer] != table[active_half].tag then
    error "force vector from another table";
  end;
  bus_pointer := bus_pointer + 1;
end;

-- resets
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
  if rx_open then
    rx_discard := true;
  end;
end;

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  read_next := read_count;
  clear_fifo();
  stop_receiving();
  host_next := 0;
  rx_open := false;
  rx_discard := false;
end;

-- checks
invariant "frame halves have one owner each"
  write_half != read_half;

invariant "force halves have one owner each"
  shadow_half != active_half;

invariant "active table is whole"
  forall e: entry_t do
    e >= table[active_half].count
    | table[active_half].entry[e] = table[active_half].tag
  end;

invariant "shadow table is whole"
  forall e: entry_t do
    e >= table[shadow_half].count
    | table[shadow_half].entry[e] = table[shadow_half].tag
  end;

liveness "frames keep swapping"
  write_tag = TAGS-1;

liveness "force tables keep committing"
  table[shadow_half].full;
