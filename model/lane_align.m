-- SIZES AND TIMING
const
  F: 8;                -- words per frame (the register's floor is 16)
  KMOD: 16;            -- word index kept modulo two frames
  DEPTH: 8;            -- FIFO entries
  LEAD: 3;             -- largest skew between the lanes, core cycles (1.5 lane periods)
  WINDOW: 4;           -- accept when every lane holds within two words of the first
  HOLD_LIMIT: 6;       -- search again when a lane has held for more than three words
  RELEASE_DELAY: 2;    -- core cycles from accept to the first lockstep read
  FILL_MAX: 6;         -- a synchronized fill above this is flagged
  RST_MIN: 8;          -- core cycles a lane reset is held at the port, at least
  SYNC_EDGES: 2;       -- reset synchronizer release, in edges of its own clock
  RESTART_FLUSH: true; -- a search starts at the synchronized write pointer

type
  lane_t: 0..1;
  word_t: 0..KMOD-1;
  ptr_t: -2..15;       -- pointer distance from the read pointer
  lane_state_t: enum { OFF, SEARCH, HOLD, RUN };
  align_t: enum { ALIGN, WAIT, READ };
  move_t: enum { STILL, WROTE, CLEARED };

  lane_r: record
    -- lane side
    k: word_t;                     -- index of the next word at the pins
    ph: 0..1;                      -- 1: the lane clock edge falls before the next core edge
    wr: ptr_t;                     -- write pointer
    moved: move_t;                 -- what the write pointer did before this core edge
    port_rst: boolean;             -- s_laneN_rst_n asserted
    rst_len: 0..RST_MIN;
    lane_hold: 0..SYNC_EDGES;      -- lane edges since the port released
    cleared: boolean;              -- pointer cleared in this reset
    slipped: boolean;              -- slipped at the current marked word
    -- core side
    s1: ptr_t;                     -- pointer synchronizer
    s2: ptr_t;
    fresh1: boolean;               -- the stage holds a pointer written after the last clear
    fresh2: boolean;
    core_hold: 0..SYNC_EDGES;      -- core edges since the port released
    st: lane_state_t;
    held: 0..HOLD_LIMIT+1;         -- core cycles with the marked word held at the head
    fill_rec: ptr_t;               -- synchronized fill recorded at release
  end;

-- One "core edge" rule is one core clock edge. A lane writes at every second core
-- edge on its own parity, and a slip moves its next write one core cycle earlier or
-- later. Pointers are kept relative to the read pointer, and a word is known by its
-- index at the lane pins, so that each word read can be checked.
var
  lane: array [lane_t] of lane_r;
  align: align_t;
  wait: 0..RELEASE_DELAY;
  odd: boolean;                    -- second core cycle of a lane word
  core_rst: boolean;
  core_hold: 0..SYNC_EDGES;
  quiet: boolean;

-- FUNCTIONS
function lane_in_reset(l: lane_t): boolean;
begin
  return lane[l].port_rst | lane[l].lane_hold < SYNC_EDGES;
end;

function core_sees_reset(l: lane_t): boolean;
begin
  return lane[l].port_rst | lane[l].core_hold < SYNC_EDGES
       | core_rst | core_hold < SYNC_EDGES;
end;

-- Index of the word at the read pointer.
function head(l: lane_t): word_t;
begin
  return (lane[l].k - lane[l].wr + 2 * KMOD) % KMOD;
end;

function marked(l: lane_t): boolean;
begin
  return head(l) % F = 0;
end;

-- Position of a lane in core cycles, for the skew bound.
function position(l: lane_t): 0..2*KMOD-1;
begin
  return (2 * lane[l].k + lane[l].ph) % (2 * KMOD);
end;

function skew_ok(): boolean;
var d: -2*KMOD..2*KMOD;
begin
  d := (position(0) - position(1) + 2 * KMOD) % (2 * KMOD);
  if d >= KMOD then
    d := d - 2 * KMOD;
  end;
  return d <= LEAD & d >= -LEAD;
end;

-- Move the read pointer by n words.
procedure advance(l: lane_t; n: ptr_t);
begin
  lane[l].wr := lane[l].wr - n;
  lane[l].s1 := lane[l].s1 - n;
  lane[l].s2 := lane[l].s2 - n;
end;

-- Every lane searches again from its synchronized write pointer. Searching on from
-- the head would take a held marked word again with a fresh hold count, or keep the
-- excess fill that a fill check has just flagged.
procedure search_all();
begin
  align := ALIGN;
  undefine wait;
  for l: lane_t do
    if lane[l].st != OFF then
      if RESTART_FLUSH then
        advance(l, lane[l].s2);
      elsif lane[l].st = HOLD then
        advance(l, 1);
      end;
      lane[l].st := SEARCH;
    end;
    undefine lane[l].held;
    undefine lane[l].fill_rec;
  end;
end;

-- START
ruleset k0: word_t; ph0: 0..1; ph1: 0..1; d: -LEAD/2-1..LEAD/2+1 do
startstate
begin
  for l: lane_t do
    lane[l].wr := 0;
    lane[l].moved := STILL;
    lane[l].port_rst := false;
    undefine lane[l].rst_len;
    lane[l].lane_hold := SYNC_EDGES;
    lane[l].cleared := false;
    lane[l].slipped := false;
    lane[l].s1 := 0;
    lane[l].s2 := 0;
    lane[l].fresh1 := true;
    lane[l].fresh2 := true;
    lane[l].core_hold := SYNC_EDGES;
    lane[l].st := OFF;
    undefine lane[l].held;
    undefine lane[l].fill_rec;
  end;
  lane[0].k := k0;
  lane[0].ph := ph0;
  lane[1].k := (k0 + d + KMOD) % KMOD;
  lane[1].ph := ph1;
  align := ALIGN;
  undefine wait;
  odd := false;
  core_rst := true;
  core_hold := 0;
  quiet := false;
  -- Start states outside the skew bound are dropped.
  assume skew_ok();
end;
end;

-- CORE EDGE
ruleset late0: boolean; late1: boolean do
rule "core edge"
  (late0 -> lane[0].moved != STILL) & (late1 -> lane[1].moved != STILL)
==>
var
  late: array [lane_t] of boolean;
  all_hold: boolean;
  longest: 0..HOLD_LIMIT+1;
  timeout: boolean;
  check: boolean;
  flag: boolean;
begin
  late[0] := late0;
  late[1] := late1;

  -- CORE SIDE, from the state before the edge
  if align = WAIT then
    if wait = RELEASE_DELAY then
      assert (marked(0) & marked(1)) "release without both marked words at the head";
      assert (head(0) = head(1)) "lanes released on different frames";
      align := READ;
      undefine wait;
      odd := false;
      for l: lane_t do
        assert (lane[l].s2 >= 1 & lane[l].s2 <= FILL_MAX) "fill at release out of range";
        lane[l].st := RUN;
        undefine lane[l].held;
        lane[l].fill_rec := lane[l].s2;
      end;
      -- The first lockstep read takes the marked words in this same cycle.
    else
      wait := wait + 1;
    end;
  end;

  if align = READ & !odd then
    -- Marker check, on every lane in the same cycle.
    check := false;
    for l: lane_t do
      if lane[l].st = RUN & marked(l) then
        check := true;
      end;
    end;
    flag := false;
    if check then
      for l: lane_t do
        if !marked(l) | lane[l].s2 > FILL_MAX
           | lane[l].s2 > lane[l].fill_rec + 1 | lane[l].s2 + 1 < lane[l].fill_rec then
          flag := true;
        end;
      end;
    end;
    if flag then
      search_all();
    else
      -- The word leaves with n_valid high: it must be the right one on both lanes.
      for l: lane_t do
        assert (lane[l].wr - (lane[l].moved = WROTE ? 1 : 0) >= 1) "word read before it was written";
        assert (lane[l].wr <= DEPTH) "word read after it was overwritten";
      end;
      assert (head(0) = head(1)) "lanes read different words";
      for l: lane_t do
        advance(l, 1);
      end;
    end;
  end;

  if align = ALIGN then
    all_hold := true;
    longest := 0;
    timeout := false;
    for l: lane_t do
      if lane[l].st = HOLD then
        if lane[l].held > longest then
          longest := lane[l].held;
        end;
        if lane[l].held > HOLD_LIMIT then
          timeout := true;
        end;
      else
        all_hold := false;
      end;
    end;
    if all_hold & longest <= WINDOW then
      align := WAIT;
      wait := 0;
    elsif timeout then
      search_all();
    else
      for l: lane_t do
        switch lane[l].st
        case SEARCH:
          if lane[l].s2 >= 1 then
            if marked(l) then
              lane[l].st := HOLD;
              lane[l].held := 0;
            else
              advance(l, 1);
            end;
          end;
        case HOLD:
          lane[l].held := lane[l].held + 1;
        else
        end;
      end;
    end;
  end;

  -- Resets seen by core, and the read pointer reload on release.
  for l: lane_t do
    if core_sees_reset(l) then
      if lane[l].st != OFF then
        lane[l].st := OFF;
        search_all();
      end;
    elsif lane[l].st = OFF then
      assert (lane[l].fresh2 & lane[l].fresh1) "read pointer loaded from a pointer older than the lane reset";
      lane[l].st := SEARCH;
      search_all();
      advance(l, lane[l].s2);
    end;
    if lane[l].st = OFF then
      -- Keep the idle read pointer on the synchronized one.
      advance(l, lane[l].s2);
    end;
  end;

  if align = READ then
    odd := !odd;
  end;

  -- Pointer synchronizers.
  for l: lane_t do
    lane[l].s2 := lane[l].s1;
    lane[l].fresh2 := lane[l].fresh1;
    if late[l] & lane[l].moved = WROTE then
      lane[l].s1 := lane[l].wr - 1;
    elsif late[l] & lane[l].moved = CLEARED then
      lane[l].fresh1 := false;
    else
      lane[l].s1 := lane[l].wr;
      lane[l].fresh1 := true;
    end;
  end;

  -- Reset synchronizers in core.
  if core_rst then
    core_hold := 0;
  elsif core_hold < SYNC_EDGES then
    core_hold := core_hold + 1;
  end;
  for l: lane_t do
    if lane[l].port_rst then
      lane[l].core_hold := 0;
      if lane[l].rst_len < RST_MIN then
        lane[l].rst_len := lane[l].rst_len + 1;
      end;
    elsif lane[l].core_hold < SYNC_EDGES then
      lane[l].core_hold := lane[l].core_hold + 1;
    end;
  end;

  -- LANE SIDE, the lane edges that fall before the next core edge
  for l: lane_t do
    lane[l].moved := STILL;
    if lane[l].ph = 1 then
      if lane_in_reset(l) then
        if !lane[l].cleared then
          -- The pointer restarts at zero; the read pointer is meaningless until reload.
          lane[l].wr := 0;
          lane[l].s1 := 0;
          lane[l].s2 := 0;
          lane[l].fresh1 := false;
          lane[l].fresh2 := false;
          lane[l].moved := CLEARED;
          lane[l].cleared := true;
        end;
      else
        assert (lane[l].wr < 15) "pointer distance out of the model's range";
        lane[l].wr := lane[l].wr + 1;
        lane[l].moved := WROTE;
      end;
      if lane[l].k % F != 0 then
        lane[l].slipped := false;
      end;
      lane[l].k := (lane[l].k + 1) % KMOD;
      if !lane[l].port_rst & lane[l].lane_hold < SYNC_EDGES then
        lane[l].lane_hold := lane[l].lane_hold + 1;
      end;
      if !lane_in_reset(l) then
        lane[l].cleared := false;
      end;
      lane[l].ph := 0;
    else
      lane[l].ph := 1;
    end;
  end;

  -- Frame numbers are kept modulo two frames; only their difference matters.
  if lane[0].k >= F then
    lane[0].k := lane[0].k - F;
    lane[1].k := (lane[1].k + KMOD - F) % KMOD;
  end;
end;
end;

-- DRIFT
-- A lane may slip by one core cycle at a marked word, so at most once a frame.
ruleset l: lane_t do
rule "lane slips early"
  lane[l].ph = 0 & lane[l].k % F = 0 & !lane[l].slipped
==>
begin
  lane[l].ph := 1;
  lane[l].slipped := true;
  assume skew_ok();
end;

rule "lane slips late"
  lane[l].ph = 1 & lane[l].k % F = 0 & !lane[l].slipped
==>
begin
  lane[l].ph := 0;
  lane[l].slipped := true;
  assume skew_ok();
end;

-- LANE RESET
rule "lane reset asserted"
  !lane[l].port_rst & lane[l].lane_hold = SYNC_EDGES & lane[l].core_hold = SYNC_EDGES & !quiet
==>
begin
  lane[l].port_rst := true;
  lane[l].rst_len := 0;
  lane[l].lane_hold := 0;
  lane[l].core_hold := 0;
end;

rule "lane reset released"
  lane[l].port_rst & lane[l].rst_len >= RST_MIN
==>
begin
  lane[l].port_rst := false;
  undefine lane[l].rst_len;
end;
end;

-- CORE RESET
rule "core reset asserted"
  !core_rst & core_hold = SYNC_EDGES & !quiet
==>
begin
  core_rst := true;
  core_hold := 0;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

-- PROGRESS
-- Checked from every state with resets stopped there, so that a lane that keeps
-- resetting does not count as a hang.
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

liveness "the lanes are released"
  !quiet | align = READ;
