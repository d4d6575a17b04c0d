-- Dispatcher pipeline model: one rule is one dec cycle. The transmitter
-- (sys) and the SoC run as separate rules, so they interleave with dec
-- cycles in any order, as clocks of unrelated frequency do.

const
  NCH: 3;           -- chunks, in request order
  LANES: 2;
  HALVES: 2;
  SLOTS: 4;         -- LANES * HALVES, the most chunks held at once
  WORDS: 2;         -- payload entries of a DATA frame
  FIFO: 3;          -- frame FIFO entries, one DATA frame
  EM: 4;            -- epoch modulus
  SM: 4;            -- session modulus
  WIRE: 1;
  FAULTS: 2;

type
  ChunkT: 0..NCH;
  FrameT: 0..1;
  WordT: 0..WORDS;
  LaneT: 0..LANES-1;
  HalfT: 0..HALVES-1;
  EpochT: 0..EM-1;
  SessT: 0..SM-1;

  HalfState: enum {H_FREE, H_FULL, H_DISPATCHER};
  Half: record
    state: HalfState;
    chunk: ChunkT;
  end;

  Read: record
    valid: boolean;
    lane: LaneT;
    half: HalfT;
    chunk: ChunkT;
    frame: FrameT;
    word: WordT;
    epoch: EpochT;
  end;

  EntryKind: enum {E_DESC, E_WORD, E_ABORT, E_IDLE};
  Entry: record
    kind: EntryKind;
    chunk: ChunkT;
    frame: FrameT;
    word: WordT;
    epoch: EpochT;
  end;

  Slot: record
    lane: LaneT;
    half: HalfT;
    chunk: ChunkT;
  end;

  MsgKind: enum {M_ACK, M_NAK, M_TRAIN};
  Msg: record
    kind: MsgKind;
    chunk: ChunkT;
    frame: FrameT;
    session: SessT;
  end;

  WriterPhase: enum {W_IDLE, W_DESC, W_WORDS};
  EpochPhase: enum {EP_IDLE, EP_DRAIN, EP_WAIT};
  LinkPhase: enum {L_UP, L_DROP, L_DOWN};

var
  -- scheduler and lanes
  lane_of: array [0..NCH-1] of LaneT;
  order_head: ChunkT;
  lane_next: array [LaneT] of ChunkT;
  halves: array [LaneT] of array [HalfT] of Half;

  -- dispatcher
  replay: array [0..SLOTS-1] of Slot;
  replay_count: 0..SLOTS;
  base: ChunkT;
  writer: WriterPhase;
  write_index: 0..SLOTS;
  write_frame: FrameT;
  write_word: WordT;
  pipe1: Read;
  pipe2: Read;
  epoch: EpochT;
  epoch_phase: EpochPhase;
  epoch_ack_seen: boolean;
  target_valid: boolean;
  target_chunk: ChunkT;
  target_frame: FrameT;
  link: LinkPhase;
  dec_session: SessT;
  fifo: array [0..FIFO-1] of Entry;
  fifo_count: 0..FIFO;

  -- transmitter and link control
  sys_up: boolean;
  sys_session: SessT;
  sys_await_epoch: boolean;
  tx_epoch: EpochT;
  tx_in_frame: boolean;
  tx_words_left: WordT;
  tx_last_valid: boolean;
  tx_last_chunk: ChunkT;
  tx_last_frame: FrameT;
  tx_idle_due: boolean;
  epoch_acked: boolean;
  wire: array [0..WIRE-1] of Entry;
  wire_count: 0..WIRE;

  -- acknowledgement FIFO
  msg_valid: boolean;
  msg: Msg;

  -- SoC
  soc_chunk: ChunkT;
  soc_frame: FrameT;
  soc_in_frame: boolean;
  soc_bad: boolean;
  soc_cur_chunk: ChunkT;
  soc_cur_frame: FrameT;
  soc_cur_epoch: EpochT;
  soc_words_left: WordT;
  soc_nak_pending: boolean;
  soc_nak_epoch: EpochT;
  soc_nak_due: boolean;
  soc_ack_sent: ChunkT;
  soc_training: boolean;

  faults: 0..FAULTS;

function frames_of(c: ChunkT): FrameT;
begin
  -- chunk 0 is two frames, chunk 1 a STATUS frame, chunk 2 one frame
  if c = 0 then return 1; else return 0; endif;
end;

function words_of(c: ChunkT): WordT;
begin
  if c = 1 then return 0; else return WORDS; endif;
end;

function entry(kind: EntryKind; c: ChunkT; f: FrameT; w: WordT; e: EpochT): Entry;
var r: Entry;
begin
  r.kind := kind; r.chunk := c; r.frame := f; r.word := w; r.epoch := e;
  return r;
end;

function read_of(s: Slot; f: FrameT; w: WordT; e: EpochT): Read;
var r: Read;
begin
  r.valid := true; r.lane := s.lane; r.half := s.half; r.chunk := s.chunk;
  r.frame := f; r.word := w; r.epoch := e;
  return r;
end;

function message(kind: MsgKind; c: ChunkT; f: FrameT; s: SessT): Msg;
var r: Msg;
begin
  r.kind := kind; r.chunk := c; r.frame := f; r.session := s;
  return r;
end;

function fifo_room(): 0..FIFO;
var used: 0..FIFO + 2;
begin
  used := fifo_count;
  if pipe1.valid then used := used + 1; endif;
  if pipe2.valid then used := used + 1; endif;
  if used >= FIFO then return 0; else return FIFO - used; endif;
end;

procedure fifo_push(e: Entry);
begin
  assert fifo_count < FIFO "frame FIFO overflow";
  fifo[fifo_count] := e;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO - 1 do if i + 1 < FIFO then fifo[i] := fifo[i + 1]; endif; endfor;
  clear fifo[FIFO - 1];
  fifo_count := fifo_count - 1;
end;

procedure wire_push(e: Entry);
begin
  assert wire_count < WIRE "line overflow";
  wire[wire_count] := e;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i := 0 to WIRE - 1 do if i + 1 < WIRE then wire[i] := wire[i + 1]; endif; endfor;
  clear wire[WIRE - 1];
  wire_count := wire_count - 1;
end;

procedure release_before(a: ChunkT);
begin
  while replay_count > 0 & replay[0].chunk < a do
    -- release pulse to the lane
    assert halves[replay[0].lane][replay[0].half].state = H_DISPATCHER "release of a half not held";
    halves[replay[0].lane][replay[0].half].state := H_FREE;
    clear halves[replay[0].lane][replay[0].half].chunk;
    for i := 0 to SLOTS - 1 do if i + 1 < SLOTS then replay[i] := replay[i + 1]; endif; endfor;
    clear replay[SLOTS - 1];
    replay_count := replay_count - 1;
    if write_index > 0 then write_index := write_index - 1; endif;
  endwhile;
  base := a;
end;

-- The writer steps to the next chunk after its last frame. A release in the
-- same cycle has already moved write_index back, and the step must survive it.
procedure end_frame();
begin
  writer := W_IDLE;
  if write_frame = frames_of(replay[write_index].chunk) then
    write_index := write_index + 1;
    write_frame := 0;
  else
    write_frame := write_frame + 1;
  endif;
  write_word := 0;
end;

procedure start_epoch_change();
begin
  epoch_phase := EP_DRAIN;
end;

procedure clear_target();
begin
  target_valid := false;
  clear target_chunk;
  clear target_frame;
end;

procedure soc_reset_frame();
begin
  soc_in_frame := false;
  soc_bad := false;
  clear soc_cur_chunk;
  clear soc_cur_frame;
  clear soc_cur_epoch;
  soc_words_left := 0;
end;

ruleset l0: LaneT; l1: LaneT; l2: LaneT do
startstate "lane assignment"
begin
  lane_of[0] := l0;
  lane_of[1] := l1;
  lane_of[2] := l2;
  order_head := 0;
  for l: LaneT do
    lane_next[l] := NCH;
    for c := NCH - 1 to 0 by -1 do
      if lane_of[c] = l then lane_next[l] := c; endif;
    endfor;
    for h: HalfT do
      halves[l][h].state := H_FREE;
      halves[l][h].chunk := 0;
    endfor;
  endfor;
  clear replay;
  replay_count := 0;
  base := 0;
  writer := W_IDLE;
  write_index := 0;
  write_frame := 0;
  write_word := 0;
  clear pipe1;
  clear pipe2;
  epoch := 0;
  epoch_phase := EP_IDLE;
  epoch_ack_seen := false;
  clear_target();
  link := L_UP;
  dec_session := 0;
  clear fifo;
  fifo_count := 0;
  sys_up := true;
  sys_session := 0;
  sys_await_epoch := false;
  tx_epoch := 0;
  tx_in_frame := false;
  tx_words_left := 0;
  tx_last_valid := false;
  tx_last_chunk := 0;
  tx_last_frame := 0;
  tx_idle_due := false;
  epoch_acked := false;
  clear wire;
  wire_count := 0;
  msg_valid := false;
  clear msg;
  soc_chunk := 0;
  soc_frame := 0;
  soc_reset_frame();
  soc_nak_pending := false;
  soc_nak_epoch := 0;
  soc_nak_due := false;
  soc_ack_sent := 0;
  soc_training := false;
  faults := 0;
end;
end;

------------------------------------------------------------------------
-- lanes: decode the next chunk into a free half and offer done

ruleset l: LaneT; h: HalfT do
rule "lane finishes a chunk"
  lane_next[l] < NCH & halves[l][h].state = H_FREE
  & forall h2: HalfT do halves[l][h2].state != H_FULL endforall
==>
var c: ChunkT;
begin
  halves[l][h].state := H_FULL;
  halves[l][h].chunk := lane_next[l];
  c := lane_next[l] + 1;
  while c < NCH & lane_of[c] != l do c := c + 1; endwhile;
  lane_next[l] := c;
end;
end;

------------------------------------------------------------------------
-- one dec cycle

rule "dec cycle"
  true
==>
var landing: Read;
var issue: Read;
var next_slot: Slot;
var found: boolean;
var m: Msg;
begin
  landing := pipe2;
  clear issue;

  -- read data lands and is written with the epoch it was issued in
  if landing.valid then
    assert halves[landing.lane][landing.half].state = H_DISPATCHER "window read of a half not held";
    assert halves[landing.lane][landing.half].chunk = landing.chunk "window read returns another chunk";
    fifo_push(entry(E_WORD, landing.chunk, landing.frame, landing.word, landing.epoch));
  endif;

  -- done from every lane is taken at once
  for l: LaneT do
    for h: HalfT do
      if halves[l][h].state = H_FULL then
        halves[l][h].state := H_DISPATCHER;
      endif;
    endfor;
  endfor;

  -- acknowledgement FIFO, always read
  if msg_valid & epoch_phase = EP_IDLE then
    m := msg;
    msg_valid := false;
    clear msg;
    if m.session != dec_session then
      -- older session
    elsif m.kind = M_TRAIN then
      assert link = L_DOWN "TRAIN while not training";
      assert m.chunk >= base "resume before base";
      release_before(m.chunk);
      target_valid := true;
      target_chunk := m.chunk;
      target_frame := 0;
      link := L_UP;
    elsif link = L_UP then
      if m.kind = M_ACK then
        assert m.chunk >= base "acknowledgement moves back";
        release_before(m.chunk);
      else
        assert m.chunk >= base & m.chunk - base < replay_count "NAK outside the replay list";
        target_valid := true;
        target_chunk := m.chunk;
        target_frame := m.frame;
        start_epoch_change();
      endif;
    endif;
  endif;

  -- link state from sys
  if !sys_up & link = L_UP & epoch_phase = EP_IDLE then
    link := L_DROP;
    clear_target();
    start_epoch_change();
  endif;

  -- writer: the descriptor of a started frame is always written
  if writer = W_DESC then
    fifo_push(entry(E_DESC, replay[write_index].chunk, write_frame, 0, epoch));
    if write_word < words_of(replay[write_index].chunk) & epoch_phase = EP_IDLE then
      writer := W_WORDS;
    else
      end_frame();
    endif;
  endif;

  if writer = W_WORDS & epoch_phase = EP_IDLE & write_word < words_of(replay[write_index].chunk) & !issue.valid then
    issue := read_of(replay[write_index], write_frame, write_word, epoch);
    write_word := write_word + 1;
    if write_word = words_of(replay[write_index].chunk) then
      end_frame();
    endif;
  elsif writer = W_WORDS & epoch_phase != EP_IDLE then
    -- frame dropped: the transmitter aborts it
    writer := W_IDLE;
    write_word := 0;
  endif;

  -- start a frame: only with room for all of it and no read in pipe1
  if writer = W_IDLE & link = L_UP & epoch_phase = EP_IDLE & !target_valid & !pipe1.valid & !issue.valid then
    found := false;
    if write_index < replay_count then
      found := true;
    elsif order_head < NCH then
      for h: HalfT do
        if !found & halves[lane_of[order_head]][h].state = H_DISPATCHER
           & halves[lane_of[order_head]][h].chunk = order_head then
          found := true;
          replay[replay_count].lane := lane_of[order_head];
          replay[replay_count].half := h;
          replay[replay_count].chunk := order_head;
          replay_count := replay_count + 1;
          order_head := order_head + 1;
        endif;
      endfor;
    endif;
    if found & fifo_room() >= 1 + words_of(replay[write_index].chunk) then
      writer := W_DESC;
      write_word := 0;
      if words_of(replay[write_index].chunk) > 0 then
        issue := read_of(replay[write_index], write_frame, 0, epoch);
        write_word := 1;
      endif;
    endif;
  endif;

  pipe2 := pipe1;
  pipe1 := issue;

  -- epoch change: wait for reads in flight, then request
  if epoch_phase = EP_DRAIN & !pipe1.valid & !pipe2.valid & writer != W_DESC then
    epoch := (epoch + 1) % EM;
    epoch_acked := false;
    epoch_phase := EP_WAIT;
  elsif epoch_phase = EP_WAIT & epoch_acked then
    epoch_phase := EP_IDLE;
    writer := W_IDLE;
    write_word := 0;
    if link = L_DROP then
      -- drop acknowledged: wait for the exchange
      link := L_DOWN;
      dec_session := sys_session;
    elsif target_valid then
      -- rewind to the named frame
      write_index := 0;
      while write_index < replay_count & replay[write_index].chunk != target_chunk do
        write_index := write_index + 1;
      endwhile;
      write_frame := target_frame;
      clear_target();
    endif;
  endif;

  if link = L_UP & target_valid & epoch_phase = EP_IDLE then
    -- resume after the exchange
    write_index := 0;
    while write_index < replay_count & replay[write_index].chunk != target_chunk do
      write_index := write_index + 1;
    endwhile;
    write_frame := 0;
    clear_target();
  endif;
end;

------------------------------------------------------------------------
-- transmitter (sys)

rule "sys acknowledges epoch"
  epoch_phase = EP_WAIT & !epoch_acked
==>
var i: 0..FIFO;
begin
  tx_epoch := epoch;
  if tx_in_frame & wire_count < WIRE then
    wire_push(entry(E_ABORT, 0, 0, 0, 0));
  endif;
  tx_in_frame := false;
  tx_words_left := 0;
  tx_last_valid := false;
  tx_last_chunk := 0;
  tx_last_frame := 0;
  i := 0;
  while i < fifo_count do
    if fifo[i].epoch != tx_epoch then
      for j := 0 to FIFO - 1 do if j >= i & j + 1 < FIFO then fifo[j] := fifo[j + 1]; endif; endfor;
      clear fifo[FIFO - 1];
      fifo_count := fifo_count - 1;
    else
      i := i + 1;
    endif;
  endwhile;
  sys_await_epoch := false;
  epoch_acked := true;
end;

rule "sys sends an entry"
  fifo_count > 0 & wire_count < WIRE & !sys_await_epoch
  & (sys_up | fifo[0].epoch != tx_epoch)
==>
var e: Entry;
begin
  e := fifo[0];
  fifo_pop();
  if e.epoch != tx_epoch then
    -- other epoch: discarded
  elsif tx_in_frame then
    assert e.kind = E_WORD & tx_words_left > 0 "frame entries out of order";
    wire_push(e);
    tx_words_left := tx_words_left - 1;
    tx_in_frame := tx_words_left > 0;
  else
    assert e.kind = E_DESC "payload without descriptor";
    wire_push(e);
    tx_words_left := words_of(e.chunk);
    tx_in_frame := tx_words_left > 0;
    tx_last_valid := true;
    tx_last_chunk := e.chunk;
    tx_last_frame := e.frame;
  endif;
  tx_idle_due := !tx_in_frame;
end;

rule "sys sends IDLE"
  sys_up & tx_idle_due & !tx_in_frame & wire_count < WIRE
  & (fifo_count = 0 | sys_await_epoch)
==>
var e: Entry;
begin
  e := entry(E_IDLE, tx_last_chunk, tx_last_frame, 0, tx_epoch);
  if tx_last_valid then e.word := 1; endif;
  wire_push(e);
  tx_idle_due := false;
end;

rule "fault: link drops"
  faults < FAULTS & sys_up
==>
begin
  faults := faults + 1;
  sys_up := false;
  sys_session := (sys_session + 1) % SM;
  sys_await_epoch := true;
  tx_in_frame := false;
  tx_words_left := 0;
  soc_training := true;
end;

rule "fault: sys reset in the middle of a frame"
  faults < FAULTS & sys_up & tx_in_frame
==>
begin
  faults := faults + 1;
  sys_up := false;
  sys_session := (sys_session + 1) % SM;
  sys_await_epoch := true;
  tx_in_frame := false;
  tx_words_left := 0;
  tx_epoch := 0;
  -- the frame FIFO is cleared on both sides
  clear fifo;
  fifo_count := 0;
  soc_training := true;
end;

rule "training exchange"
  !sys_up & link = L_DOWN & !msg_valid & wire_count = 0
==>
begin
  sys_up := true;
  soc_training := false;
  soc_reset_frame();
  soc_frame := 0;
  soc_nak_pending := false;
  soc_nak_epoch := 0;
  soc_nak_due := false;
  msg_valid := true;
  msg := message(M_TRAIN, soc_chunk, 0, sys_session);
  soc_ack_sent := soc_chunk;
end;

------------------------------------------------------------------------
-- SoC

rule "SoC takes an entry"
  wire_count > 0
==>
var e: Entry;
var complete: boolean;
var lost: boolean;
begin
  e := wire[0];
  wire_pop();
  complete := false;
  if soc_training then
    -- link down: nothing is taken
  elsif e.kind = E_ABORT then
    soc_bad := true;
    soc_in_frame := false;
    complete := true;
  elsif e.kind = E_IDLE then
    if e.word = 1 & !(soc_nak_pending & e.epoch = soc_nak_epoch) then
      soc_nak_pending := false;
      soc_nak_epoch := 0;
      if !(e.chunk < soc_chunk | (e.chunk = soc_chunk & e.frame < soc_frame)) then
        -- a frame at or after the expected one was lost
        soc_nak_pending := true;
        soc_nak_epoch := e.epoch;
        soc_nak_due := true;
      endif;
    endif;
  elsif e.kind = E_DESC then
    soc_in_frame := true;
    soc_bad := false;
    soc_cur_chunk := e.chunk;
    soc_cur_frame := e.frame;
    soc_cur_epoch := e.epoch;
    soc_words_left := words_of(e.chunk);
    complete := soc_words_left = 0;
  else
    if soc_in_frame then
      assert e.chunk = soc_cur_chunk & e.frame = soc_cur_frame & e.word = WORDS - soc_words_left "payload of another frame";
      soc_words_left := soc_words_left - 1;
      complete := soc_words_left = 0;
    endif;
  endif;

  if complete & soc_in_frame then
    soc_in_frame := false;
    lost := false;
    if soc_nak_pending & soc_cur_epoch = soc_nak_epoch then
      -- sent before the NAK was seen
    else
      soc_nak_pending := false;
      soc_nak_epoch := 0;
      if soc_bad then
        -- damaged
      elsif soc_cur_chunk = soc_chunk & soc_cur_frame = soc_frame then
        if soc_frame = frames_of(soc_chunk) then
          soc_chunk := soc_chunk + 1;
          soc_frame := 0;
        else
          soc_frame := soc_frame + 1;
        endif;
      elsif soc_cur_chunk < soc_chunk | (soc_cur_chunk = soc_chunk & soc_cur_frame < soc_frame) then
        -- Only the chunk under way is sent again, from frame 0 after a
        -- retrain. A NAK rewinds to the frame it names.
        assert soc_cur_chunk = soc_chunk "chunk sent again without a NAK";
      else
        lost := true;
      endif;
      if lost then
        soc_nak_pending := true;
        soc_nak_epoch := soc_cur_epoch;
        soc_nak_due := true;
      endif;
    endif;
    soc_reset_frame();
  elsif complete then
    soc_reset_frame();
  endif;
end;

rule "SoC sends NAK"
  soc_nak_due & !msg_valid & sys_up & !soc_training
==>
begin
  msg_valid := true;
  msg := message(M_NAK, soc_chunk, soc_frame, sys_session);
  soc_nak_due := false;
  soc_ack_sent := soc_chunk;
end;

rule "SoC sends acknowledgement"
  !soc_nak_due & !msg_valid & sys_up & !soc_training & soc_ack_sent != soc_chunk
==>
begin
  msg_valid := true;
  msg := message(M_ACK, soc_chunk, 0, sys_session);
  soc_ack_sent := soc_chunk;
end;

rule "fault: frame damaged on the line"
  faults < FAULTS & wire_count > 0 & wire[0].kind = E_DESC
==>
begin
  faults := faults + 1;
  wire[0].kind := E_ABORT;
end;

------------------------------------------------------------------------
-- properties

invariant "a half has one owner"
  forall l: LaneT do forall h: HalfT do
    halves[l][h].state = H_DISPATCHER ->
      (exists i: 0..SLOTS-1 do i < replay_count & replay[i].lane = l & replay[i].half = h endexists
       | order_head <= halves[l][h].chunk)
  endforall endforall;

invariant "replay list in request order"
  forall i: 0..SLOTS-1 do
    i < replay_count -> replay[i].chunk = base + i
  endforall;

invariant "SoC never ahead of the dispatcher"
  soc_chunk <= order_head & base <= soc_chunk;

liveness "every chunk delivered and released"
  base = NCH & soc_chunk = NCH & replay_count = 0;
