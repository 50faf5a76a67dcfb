-- one rule per clk_core edge, scaled to one stop domain, frames of 1 or 2
-- words (FRAME_WORDS taken at each swap), force tables of 2 entries and tags
-- modulo 2. A half forgets its contents when it goes back to its writer at a
-- swap, so a late read or a read before the write hits an undefined value.
-- Left out: resets, the ingress skid buffer, readout stalls for lane room,
-- the force bus transport and port registers, and host flits waiting in the
-- host FIFO (the host offers a flit only when the receiver can take it).

const
  WORDS: 2;
  ENTRIES: 2;
  TAGS: 2;
  LATENCY: 4;

type
  half_t: 0..1;
  address_t: 0..WORDS-1;
  words_t: 0..WORDS;
  length_t: 1..WORDS;
  entry_t: 0..ENTRIES-1;
  entries_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  phase_t: enum { IDLE, REQUEST, FALL };
  wait_t: 0..LATENCY+1;

  access_t: record
    valid: boolean;
    half: half_t;
    address: address_t;
    tag: tag_t;
  end;

  force_write_t: record
    valid: boolean;
    half: half_t;
    entry: entry_t;
    tag: tag_t;
  end;

  vector_t: record
    zero: boolean;
    entry: entry_t;
    tag: tag_t;
  end;

var
  -- swap controller, stop domain and acknowledgment synchronizer
  phase: phase_t;
  mask_taken: boolean;
  ack: boolean;
  sync1: boolean;
  sync2: boolean;
  since_ack: wait_t;

  -- bank-select replicas
  write_half: half_t;
  read_half: half_t;
  shadow_half: half_t;
  active_half: half_t;

  -- assembler and frame store write path
  frame_words: length_t;
  written: words_t;
  write_tag: tag_t;
  pi_ready: boolean;
  write_issue: access_t;
  write_channel: access_t;
  frame: array [half_t] of array [address_t] of tag_t;

  -- readout and frame store read path
  read_count: words_t;
  read_next: words_t;
  read_tag: tag_t;
  read_issue: access_t;
  read_channel: access_t;
  read_data: array [half_t] of tag_t;
  read_valid: boolean;
  read_select: half_t;
  read_expect: tag_t;

  -- host and force receiver
  host_next: entries_t;
  host_tag: tag_t;
  receiving: boolean;
  received: entries_t;
  receive_tag: tag_t;
  force_issue: force_write_t;
  force_channel: force_write_t;
  store: array [half_t] of array [entry_t] of tag_t;
  count: array [half_t] of entries_t;
  full: array [half_t] of boolean;
  table_tag: array [half_t] of tag_t;

  -- force bus
  strobe: boolean;
  strobe_expect: vector_t;
  force_data: array [half_t] of vector_t;
  force_valid: boolean;
  force_select: half_t;
  force_expect: vector_t;
  pointer: entries_t;
  strobes_since_swap: entries_t;
  expect_tag: tag_t;
  expect_count: entries_t;

procedure idle_access(var a: access_t);
begin
  a.valid := false;
  undefine a.half;
  undefine a.address;
  undefine a.tag;
end;

procedure idle_vector(var v: vector_t);
begin
  undefine v.zero;
  undefine v.entry;
  undefine v.tag;
end;

startstate
begin
  phase := IDLE;
  undefine mask_taken;
  ack := false;
  sync1 := false;
  sync2 := false;
  undefine since_ack;

  write_half := 0;
  read_half := 1;
  active_half := 0;
  shadow_half := 1;

  frame_words := WORDS;
  written := 0;
  write_tag := 0;
  pi_ready := true;
  idle_access(write_issue);
  idle_access(write_channel);
  for h: half_t do
    for a: address_t do
      undefine frame[h][a];
    end;
    for e: entry_t do
      undefine store[h][e];
    end;
    count[h] := 0;
    full[h] := false;
    undefine table_tag[h];
  end;

  read_count := 0;
  read_next := 0;
  undefine read_tag;
  idle_access(read_issue);
  idle_access(read_channel);
  undefine read_data;
  read_valid := false;
  undefine read_select;
  undefine read_expect;

  host_next := 0;
  host_tag := 0;
  receiving := false;
  undefine received;
  undefine receive_tag;
  force_issue.valid := false;
  undefine force_issue.half;
  undefine force_issue.entry;
  undefine force_issue.tag;
  force_channel := force_issue;

  strobe := false;
  idle_vector(strobe_expect);
  undefine force_data;
  force_valid := false;
  undefine force_select;
  idle_vector(force_expect);
  pointer := 0;
  strobes_since_swap := 0;
  undefine expect_tag;
  expect_count := 0;
end;

-- inputs at the edge
ruleset offer: boolean; capture: boolean; host: boolean; answer: boolean;
        settle_late: boolean; stop: boolean; length: length_t do
rule "core edge"
  (!offer | pi_ready)
  & (!host | receiving | (host_next = 0 & phase = IDLE & !full[shadow_half]))
  & (!answer | ack != (phase != IDLE & mask_taken))
  & (!settle_late | answer)
  & (!stop | phase = IDLE)
  & (length = WORDS | phase = REQUEST)
==>
var
  request_up: boolean;
  request_pin: boolean;
  starting: boolean;
  force_idle: boolean;
  fire: boolean;
  old_ack: boolean;
  raise: boolean;
  vector: vector_t;
begin
  -- values before the edge
  request_up := phase != IDLE;
  request_pin := request_up & mask_taken;
  fire := phase = REQUEST & (!mask_taken | sync2);
  starting := !receiving & host & host_next = 0
              & !request_up & !full[shadow_half];
  -- a header taken at this edge makes the receiver busy, so the requests
  -- never rise at the edge at which a table starts
  force_idle := !receiving & !starting;
  raise := phase = IDLE
           & written >= frame_words
           & read_next = read_count
           & force_idle
           & !sync2;

  if fire then
    if mask_taken & !ack then
      error "swap while the stop domain runs";
    end;
    if mask_taken & since_ack + 1 > LATENCY then
      error "swap edge later than the synchronizer allows";
    end;
  end;

  -- read muxes after the read registers
  if read_valid then
    if isundefined(read_data[read_select]) then
      error "frame read mux selects a macro that did not read";
    end;
    if read_data[read_select] != read_expect then
      error "frame word from another frame or half";
    end;
  end;

  if force_valid then
    vector := force_data[force_select];
    if isundefined(vector.zero) then
      error "force read mux selects a macro that did not read";
    end;
    if vector.zero != force_expect.zero then
      error "force vector present where none was expected, or missing";
    end;
    if !vector.zero
       & (vector.entry != force_expect.entry
          | vector.tag != force_expect.tag) then
      error "force vector from the wrong entry or table";
    end;
  end;

  -- frame macros
  if write_channel.valid & read_channel.valid
     & write_channel.half = read_channel.half then
    error "write and read meet in one frame macro";
  end;
  undefine read_data;
  if read_channel.valid then
    if isundefined(frame[read_channel.half][read_channel.address]) then
      error "frame word read before it was written";
    end;
    read_data[read_channel.half] := frame[read_channel.half][read_channel.address];
    read_valid := true;
    read_select := read_channel.half;
    read_expect := read_channel.tag;
  else
    read_valid := false;
    undefine read_select;
    undefine read_expect;
  end;
  if write_channel.valid then
    frame[write_channel.half][write_channel.address] := write_channel.tag;
  end;
  write_channel := write_issue;
  read_channel := read_issue;

  -- force macros
  -- the read takes its half from the replica at the macro edge, like its
  -- address from the pointer, so a strobe sampled at the swap edge reads
  -- entry 0 of the new active table
  if force_channel.valid & strobe & force_channel.half = active_half then
    error "force write and read meet in one macro";
  end;
  undefine force_data;
  if strobe then
    if pointer < count[active_half] then
      vector.zero := false;
      vector.entry := pointer;
      if isundefined(store[active_half][pointer]) then
        error "force entry read before it was written";
      end;
      vector.tag := store[active_half][pointer];
    else
      vector.zero := true;
      undefine vector.entry;
      undefine vector.tag;
    end;
    if pointer < ENTRIES then
      pointer := pointer + 1;
    end;
    force_data[active_half] := vector;
    force_valid := true;
    force_select := active_half;
    force_expect := strobe_expect;
  else
    force_valid := false;
    undefine force_select;
    idle_vector(force_expect);
  end;
  if force_channel.valid then
    store[force_channel.half][force_channel.entry] := force_channel.tag;
  end;
  force_channel := force_issue;

  -- assembler issue
  if offer & pi_ready then
    write_issue.valid := true;
    write_issue.half := write_half;
    write_issue.address := written;
    write_issue.tag := write_tag;
    written := written + 1;
  else
    idle_access(write_issue);
  end;

  -- readout issue
  if read_next < read_count then
    read_issue.valid := true;
    read_issue.half := read_half;
    read_issue.address := read_next;
    read_issue.tag := read_tag;
    read_next := read_next + 1;
  else
    idle_access(read_issue);
  end;

  -- force receiver
  force_issue.valid := false;
  undefine force_issue.half;
  undefine force_issue.entry;
  undefine force_issue.tag;
  if starting then
    receiving := true;
    received := 0;
    receive_tag := host_tag;
    host_next := 1;
  elsif receiving & host then
    if shadow_half = active_half then
      error "receiver writes the active force half";
    end;
    force_issue.valid := true;
    force_issue.half := shadow_half;
    force_issue.entry := received;
    force_issue.tag := receive_tag;
    received := received + 1;
    if received = ENTRIES then
      count[shadow_half] := ENTRIES;
      full[shadow_half] := true;
      table_tag[shadow_half] := receive_tag;
      receiving := false;
      undefine received;
      undefine receive_tag;
      host_next := 0;
      host_tag := (host_tag + 1) % TAGS;
    else
      host_next := host_next + 1;
    end;
  end;

  -- swap edge
  if fire then
    write_half := 1 - write_half;
    read_half := 1 - read_half;
    active_half := 1 - active_half;
    shadow_half := 1 - shadow_half;

    read_count := written;
    read_next := 0;
    read_tag := write_tag;
    written := 0;
    write_tag := (write_tag + 1) % TAGS;
    frame_words := length;

    for e: entry_t do
      if count[active_half] > e
         & !(force_channel.valid & force_channel.half = active_half
             & force_channel.entry = e)
         & (isundefined(store[active_half][e])
            | store[active_half][e] != table_tag[active_half]) then
        error "table made active before its entries landed";
      end;
    end;
    count[shadow_half] := 0;
    full[shadow_half] := false;
    undefine table_tag[shadow_half];
    for e: entry_t do
      undefine store[shadow_half][e];
    end;
    for a: address_t do
      undefine frame[write_half][a];
    end;
    pointer := 0;
    strobes_since_swap := 0;
    expect_count := count[active_half];
    if count[active_half] > 0 then
      expect_tag := table_tag[active_half];
    else
      undefine expect_tag;
    end;
    phase := FALL;
  elsif phase = FALL then
    phase := IDLE;
    undefine mask_taken;
  elsif raise then
    phase := REQUEST;
    mask_taken := stop;
  end;

  -- strobe register and its expected vector
  strobe := capture;
  if capture then
    if strobes_since_swap < expect_count then
      strobe_expect.zero := false;
      strobe_expect.entry := strobes_since_swap;
      strobe_expect.tag := expect_tag;
    else
      strobe_expect.zero := true;
      undefine strobe_expect.entry;
      undefine strobe_expect.tag;
    end;
    if strobes_since_swap < ENTRIES then
      strobes_since_swap := strobes_since_swap + 1;
    end;
  else
    idle_vector(strobe_expect);
  end;

  -- pi_ready is a register and stays low from frame done to the swap edge
  pi_ready := written < frame_words;

  -- acknowledgment synchronizer
  -- a change close to the edge may resolve to the old value in the first
  -- stage, and the next edge then takes the new one
  old_ack := ack;
  if answer then
    ack := request_pin;
  end;
  sync2 := sync1;
  if ack != old_ack & settle_late then
    sync1 := old_ack;
  else
    sync1 := ack;
  end;

  if ack & !old_ack then
    since_ack := 1;
  elsif ack & !isundefined(since_ack) & since_ack < LATENCY+1 then
    since_ack := since_ack + 1;
  elsif !ack then
    undefine since_ack;
  end;
end;
end;

-- checks
invariant "frame halves have one owner each"
  write_half != read_half;

invariant "force halves have one owner each"
  shadow_half != active_half;

liveness "frames keep swapping"
  write_tag = TAGS-1 & written = 0;

liveness "force tables keep committing"
  full[shadow_half];
