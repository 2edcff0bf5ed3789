-- SIZES AND TIMING
const
  TAGS: 5;             -- enough for every register that can hold a tag, plus one
  CORE_MIN: 8;         -- core edges between two cfg edges (1.0625 GHz against 125 MHz)
  CORE_MAX: 9;
  RESET_EDGES: 2;      -- a reset synchronizer holds its domain for two edges after release
  CORE_GUARD: 31;      -- core edges after a core reset before a request is taken (a 5-bit wake counter)
  DISCARD_ON_LOW: true; -- the core drops the acknowledge of an access during which the request fell
  FORWARD_ON_LOW: true; -- the cfg half forwards a request only while it sees the core acknowledge low

type
  tag_t: 0..TAGS-1;
  master_t: enum { M_IDLE, M_REQ, M_DROP };
  cfg_t: enum { C_IDLE, C_REQ, C_ACK };
  core_t: enum { K_IDLE, K_BUSY, K_ACK };

-- One rule is one clock edge of one domain, one step of the master, or a reset
-- assertion or release. A request is known by its tag, which stands for its address,
-- write flag and write data, so that an acknowledge, a bundle copy and returned data
-- can be traced to their request.
var
  -- MASTER
  m_state: master_t;
  m_tag: tag_t;
  w_req: boolean;

  -- CFG HALF
  c_state: cfg_t;
  c_rst: boolean;                 -- w_rst_n asserted at the port
  c_rst_hold: 0..RESET_EDGES;     -- cfg edges since the port released
  c_in_reset: boolean;            -- synchronized reset seen by the cfg logic
  req_out: boolean;               -- request register, into core
  req_moved: boolean;             -- req_out changed at the last cfg edge
  bundle: tag_t;                  -- held address, write flag and write data
  bundle_age: 0..2;               -- core edges since the bundle was loaded
  ack_s1: boolean;                -- acknowledge synchronizer, not reset
  ack_s2: boolean;
  w_ack: boolean;
  w_rdata: tag_t;                 -- read data and error, by the access they came from

  -- CORE HALF
  k_state: core_t;
  k_rst: boolean;                 -- core_rst_n asserted at the port
  k_rst_hold: 0..RESET_EDGES;
  k_in_reset: boolean;
  k_guard: 0..CORE_GUARD;         -- edges still to wait after a core reset
  req_s1: boolean;                -- request synchronizer, not reset
  req_s2: boolean;
  k_tag: tag_t;                   -- copy of the bundle taken when the access starts
  k_saw_low: boolean;
  ack: boolean;
  ack_moved: boolean;             -- ack changed at the last core edge
  resp: tag_t;                    -- held response
  resp_moved: boolean;            -- resp written at the last core edge

  -- TIMING AND BOOKKEEPING
  core_edges: 0..CORE_MAX;        -- core edges since the last cfg edge
  quiet: boolean;                 -- no further resets, for the progress checks
  performed: array [tag_t] of boolean;  -- performed since the last core reset

-- START
startstate
begin
  m_state := M_IDLE;
  undefine m_tag;
  w_req := false;

  c_state := C_IDLE;
  c_rst := false;
  c_rst_hold := RESET_EDGES;
  c_in_reset := false;
  req_out := false;
  req_moved := false;
  undefine bundle;
  bundle_age := 2;
  ack_s1 := false;
  ack_s2 := false;
  w_ack := false;
  undefine w_rdata;

  k_state := K_IDLE;
  k_rst := false;
  k_rst_hold := RESET_EDGES;
  k_in_reset := false;
  k_guard := 0;
  req_s1 := false;
  req_s2 := false;
  undefine k_tag;
  k_saw_low := false;
  ack := false;
  ack_moved := false;
  undefine resp;
  resp_moved := false;

  core_edges := 0;
  quiet := false;
  for t: tag_t do
    performed[t] := false;
  end;
end;

-- MASTER
function in_use(t: tag_t): boolean;
begin
  return (!isundefined(bundle) & bundle = t)
       | (!isundefined(k_tag) & k_tag = t)
       | (!isundefined(resp) & resp = t)
       | (!isundefined(w_rdata) & w_rdata = t);
end;

-- A request takes a tag that nothing in the block still carries.
ruleset t: tag_t do
rule "master raises a request"
  m_state = M_IDLE & !w_ack & !c_rst & !in_use(t)
  & forall u: tag_t do u < t -> in_use(u) end
==>
begin
  m_tag := t;
  performed[t] := false;
  w_req := true;
  m_state := M_REQ;
end;
end;

rule "master takes the acknowledge"
  m_state = M_REQ & w_ack
==>
begin
  assert (!isundefined(w_rdata) & w_rdata = m_tag) "data returned for another access";
  w_req := false;
  m_state := M_DROP;
end;

rule "master sees the acknowledge drop"
  m_state = M_DROP & !w_ack
==>
begin
  undefine m_tag;
  m_state := M_IDLE;
end;

-- CFG RESET
rule "w_rst_n asserted"
  !c_in_reset & !quiet
==>
begin
  -- The master's side of the handshake is reset with the port.
  c_rst := true;
  c_in_reset := true;
  c_rst_hold := 0;
  m_state := M_IDLE;
  undefine m_tag;
  w_req := false;
end;

rule "w_rst_n released"
  c_rst
==>
begin
  c_rst := false;
end;

-- CFG EDGE
ruleset late: boolean do
rule "cfg edge"
  core_edges >= CORE_MIN & (late -> ack_moved)
==>
var ack_seen: boolean;
begin
  -- An acknowledge that moved just before this edge may resolve either way.
  ack_seen := late ? !ack : ack;

  if c_in_reset then
    c_state := C_IDLE;
    req_moved := req_out;
    req_out := false;
    w_ack := false;
    undefine w_rdata;
  else
    req_moved := false;
    switch c_state
    case C_IDLE:
      if w_req & (!ack_s2 | !FORWARD_ON_LOW) then
        bundle := m_tag;
        bundle_age := 0;
        req_out := true;
        req_moved := true;
        c_state := C_REQ;
      end;
    case C_REQ:
      if ack_s2 then
        assert (!resp_moved) "response captured while the core writes it";
        assert (!isundefined(resp) & resp = bundle) "acknowledge taken for another request";
        w_rdata := resp;
        w_ack := true;
        req_out := false;
        req_moved := true;
        c_state := C_ACK;
      end;
    case C_ACK:
      if !w_req then
        w_ack := false;
        undefine w_rdata;
        c_state := C_IDLE;
      end;
    end;
  end;

  ack_s2 := ack_s1;
  ack_s1 := ack_seen;

  -- Reset synchronizer: held while the port is low and for two edges after.
  if c_rst then
    c_rst_hold := 0;
  elsif c_rst_hold < RESET_EDGES then
    c_rst_hold := c_rst_hold + 1;
  end;
  c_in_reset := c_rst | c_rst_hold < RESET_EDGES;

  core_edges := 0;
end;
end;

-- CORE RESET
rule "core_rst_n asserted"
  !k_in_reset & !quiet
==>
begin
  k_rst := true;
  k_in_reset := true;
  k_rst_hold := 0;
end;

rule "core_rst_n released"
  k_rst
==>
begin
  k_rst := false;
end;

-- CORE EDGE
ruleset late: boolean do
rule "core edge"
  core_edges < CORE_MAX & (late -> req_moved)
==>
var req_seen: boolean;
begin
  req_seen := late ? !req_out : req_out;

  ack_moved := false;
  resp_moved := false;

  if k_in_reset then
    k_state := K_IDLE;
    undefine k_tag;
    k_saw_low := false;
    ack_moved := ack;
    ack := false;
    k_guard := CORE_GUARD;
    for t: tag_t do
      performed[t] := false;
    end;
  elsif k_guard > 0 then
    k_guard := k_guard - 1;
  else
    switch k_state
    case K_IDLE:
      if req_s2 then
        assert (bundle_age >= 2) "bundle copied while it settles";
        assert (!isundefined(bundle)) "request with no bundle";
        assert (!performed[bundle]) "request performed twice";
        k_tag := bundle;
        k_saw_low := false;
        k_state := K_BUSY;
      end;
    case K_BUSY:
      if !req_s2 then
        k_saw_low := true;
      end;
    case K_ACK:
      if !req_s2 then
        ack := false;
        ack_moved := true;
        k_state := K_IDLE;
      end;
    end;
  end;

  req_s2 := req_s1;
  req_s1 := req_seen;
  if bundle_age < 2 then
    bundle_age := bundle_age + 1;
  end;

  if k_rst then
    k_rst_hold := 0;
  elsif k_rst_hold < RESET_EDGES then
    k_rst_hold := k_rst_hold + 1;
  end;
  k_in_reset := k_rst | k_rst_hold < RESET_EDGES;

  -- The cfg edge flags hold only until the first core edge after it.
  req_moved := false;
  core_edges := core_edges + 1;
end;
end;

-- An access may take any number of core edges (a table write waits for a pending swap).
rule "core access completes"
  k_state = K_BUSY & !k_in_reset & k_guard = 0
==>
begin
  performed[k_tag] := true;
  if k_saw_low & DISCARD_ON_LOW then
    k_state := K_IDLE;
    undefine k_tag;
  else
    resp := k_tag;
    resp_moved := true;
    ack := true;
    ack_moved := true;
    k_state := K_ACK;
    undefine k_tag;
  end;
  k_saw_low := false;
end;

-- PROGRESS
-- Progress is checked from every state with resets stopped there, so that no reset
-- can stand in for a handshake that would otherwise hang.
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES
invariant "acknowledge only with a request open"
  w_ack -> (m_state != M_IDLE | c_in_reset);

liveness "a request can be acknowledged"
  !quiet | m_state = M_DROP;

liveness "the port returns to idle"
  !quiet | (m_state = M_IDLE & c_state = C_IDLE & k_state = K_IDLE & !w_ack & !ack);
