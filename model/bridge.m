-- Register port crossing

-- Every rule is one rising edge of reg_clk or core_clk, or one edge of
-- core_rst_n or reg_rst_n. The model holds the request and acknowledge levels
-- of the crossing, the bridge's flops in both clocks, and the synchronizers
-- between them. The software reads only, and the read data is a tag: the core
-- reset after which the register was read, and the access that read it. Each
-- synchronizer passes a change at the first or second edge of its clock, and
-- so do the reset synchronizers in reg_clk when they release. With FAST_SYNC
-- at 0 every synchronizer takes two edges, as built. The core reset's
-- synchronizer in core_clk releases at the second edge, as built. core_clk
-- gives at least three edges between two reg_clk edges, as it does at four
-- times the reg_clk frequency where an edge of each meets. A run has at
-- most two core resets and two register-port resets. Data flops are undefined
-- until first written. A second start state is power-up, with both resets
-- low and every control flop high.
--
-- core_rst_n is held low across at least two reg_clk edges, which the
-- specification's minimum of four reg_clk cycles gives. With a shorter pulse
-- the acknowledge can clear and the core reset release between the same two
-- reg_clk edges, and the model then lets the later change pass first, which
-- two equal synchronizers do not do. With both synchronizers fixed at two
-- edges the rule holds at any pulse length.
--
-- reg_rst_n is held low across at least one reg_clk edge, so that its
-- synchronizer holds the reset for two edges at least. The built two-flop
-- synchronizer does that for any pulse, a shorter one too, because it can
-- release no earlier than the second edge after reg_rst_n rises. make model
-- also runs a copy with FAST_SYNC and REG_RESET_LOW at 0.
--
-- A register-port reset inside a core reset drops the request. Close to the
-- core reset's release the core side can still start it from the request
-- synchronizer, and it then answers only while the request is still up.

const
  RATIO: 3;
  FAST_SYNC: 1;
  CORE_RESETS: 2;
  CORE_RESET_LOW: 2;
  REG_RESET_LOW: 1;
  REG_RESETS: 2;
  ACCESSES: 3;

type
  epoch_t: 0..CORE_RESETS;
  access_t: 0..ACCESSES-1;
  phase_t: enum { IDLE, REQUEST, RELEASE };

  tag_t: record
    epoch: epoch_t;
    access: access_t;
  end;

var
  -- resets and clock ratio
  core_rst_n: boolean;
  core_reset_first: boolean;
  core_reset: boolean;
  reg_rst_n: boolean;
  reg_reset_first: boolean;
  reg_reset: boolean;
  core_edges: 0..RATIO;
  core_reset_low: 0..CORE_RESET_LOW;
  reg_reset_low: 0..REG_RESET_LOW;

  -- bridge in reg_clk
  request: boolean;
  discard: boolean;
  ack_q: boolean;
  request_access: access_t;
  rdata_q: tag_t;
  core_reset_reg_first: boolean;
  core_reset_reg: boolean;
  acknowledge_first: boolean;
  acknowledge_reg: boolean;

  -- bridge and registers in core_clk
  request_first: boolean;
  request_core: boolean;
  access_valid_q: boolean;
  done_q: boolean;
  acknowledge: boolean;
  access_access: access_t;
  register_epoch: epoch_t;
  read_data: tag_t;
  read_data_hold: tag_t;

  -- software
  csr_req: boolean;
  phase: phase_t;
  access: access_t;

  -- observer
  epoch: epoch_t;
  reg_resets: 0..REG_RESETS;
  answered: boolean;
  answered_before_reset: boolean;
  first_answer: tag_t;
  power_up_request: boolean;
  dropped_in_reset: boolean;
  dropped_at_release: boolean;

function csr_ack(): boolean;
begin
  return ack_q & !reg_reset & !core_reset_reg;
end;

startstate "idle after both resets"
begin
  core_rst_n := true;
  core_reset_first := false;
  core_reset := false;
  reg_rst_n := true;
  reg_reset_first := false;
  reg_reset := false;
  core_edges := RATIO;
  core_reset_low := 0;
  reg_reset_low := 0;

  request := false;
  discard := true;
  ack_q := false;
  undefine request_access;
  undefine rdata_q;
  core_reset_reg_first := false;
  core_reset_reg := false;
  acknowledge_first := false;
  acknowledge_reg := false;

  request_first := false;
  request_core := false;
  access_valid_q := false;
  done_q := false;
  acknowledge := false;
  undefine access_access;
  register_epoch := 0;
  undefine read_data;
  undefine read_data_hold;

  csr_req := false;
  phase := IDLE;
  access := 0;

  epoch := 0;
  reg_resets := 0;
  answered := false;
  answered_before_reset := false;
  undefine first_answer;
  power_up_request := false;
  dropped_in_reset := false;
  dropped_at_release := false;
end;

startstate "power-up"
begin
  core_rst_n := false;
  core_reset_first := true;
  core_reset := true;
  reg_rst_n := false;
  reg_reset_first := true;
  reg_reset := true;
  core_edges := RATIO;
  core_reset_low := 0;
  reg_reset_low := 0;

  request := true;
  discard := false;
  ack_q := true;
  request_access := 0;
  undefine rdata_q;
  core_reset_reg_first := true;
  core_reset_reg := true;
  acknowledge_first := true;
  acknowledge_reg := true;

  request_first := true;
  request_core := true;
  access_valid_q := true;
  done_q := true;
  acknowledge := true;
  access_access := 0;
  register_epoch := 0;
  read_data.epoch := 0;
  read_data.access := 0;
  read_data_hold.epoch := 0;
  read_data_hold.access := 0;

  csr_req := false;
  phase := IDLE;
  access := 0;

  epoch := 1;
  reg_resets := 1;
  answered := false;
  answered_before_reset := false;
  undefine first_answer;
  power_up_request := true;
  dropped_in_reset := false;
  dropped_at_release := false;
end;

-- Assert and release the resets
rule "core_rst_n falls"
  core_rst_n & epoch < CORE_RESETS
==>
begin
  core_rst_n := false;
  core_reset_first := true;
  core_reset := true;
  core_reset_reg_first := true;
  core_reset_reg := true;
  epoch := epoch + 1;
  answered_before_reset := answered;
end;

rule "core_rst_n rises"
  !core_rst_n & core_reset_low = CORE_RESET_LOW
==>
begin
  core_rst_n := true;
  core_reset_low := 0;
end;

rule "reg_rst_n falls"
  reg_rst_n & reg_resets < REG_RESETS
==>
begin
  reg_rst_n := false;
  reg_reset_first := true;
  reg_reset := true;
  reg_resets := reg_resets + 1;

  -- reissue a held request as a new access
  -- After the release a high csr_req is a new access, so the software may
  -- change its fields while the port is in reset.
  if phase = REQUEST then
    access := (access + 1) % ACCESSES;
    answered := false;
    answered_before_reset := false;
    undefine first_answer;
  end;
end;

rule "reg_rst_n rises"
  !reg_rst_n & reg_reset_low = REG_RESET_LOW
==>
begin
  reg_rst_n := true;
  reg_reset_low := 0;
end;

-- Step core_clk
ruleset fast: boolean do
  rule "core_clk edge"
    true
  ==>
  var
    start_core: boolean;
  begin
    start_core := request_core & !acknowledge & !access_valid_q & !done_q;

    -- note a dropped or power-up request that is performed
    if !core_reset & start_core then
      cover "request dropped at the release performed" dropped_at_release;
      if dropped_in_reset | power_up_request then
        error "request dropped inside a core reset, or left by power-up, performed";
      end;
    end;

    -- read the registers and hold the data
    if done_q then
      read_data_hold := read_data;
    end;
    if access_valid_q then
      read_data.epoch := register_epoch;
      read_data.access := access_access;
    end;
    if start_core then
      access_access := request_access;
    end;

    -- update the access state
    if core_reset then
      access_valid_q := false;
      done_q := false;
      acknowledge := false;
      register_epoch := epoch;
    else
      acknowledge := request_core & (done_q | acknowledge);
      done_q := access_valid_q;
      access_valid_q := start_core;
    end;

    -- pass the request
    request_core := FAST_SYNC = 1 & fast ? request : request_first;
    request_first := request;

    -- release the core reset
    if core_rst_n then
      core_reset := core_reset_first;
      core_reset_first := false;
    end;

    if core_edges < RATIO then
      core_edges := core_edges + 1;
    end;
  end;
end;

-- Step reg_clk
ruleset acknowledge_fast: boolean; reset_fast: boolean; reg_reset_fast: boolean; move: boolean do
  rule "reg_clk edge"
    core_edges = RATIO
  ==>
  var
    start: boolean;
    answer: boolean;
    finish: boolean;
    ack_seen: boolean;
  begin
    start := csr_req & !request & !ack_q & !acknowledge_reg;
    answer := request & acknowledge_reg;
    finish := answer & !core_reset_reg;
    ack_seen := csr_ack();

    cover "answer held back in a core reset" answer & core_reset_reg & !discard;
    cover "answer discarded after a register-port reset" finish & discard;

    -- mark a request dropped in both resets
    cover "request dropped in both resets" reg_reset & request & core_reset_reg;
    cover "request dropped after the core reset's release" reg_reset & request & core_reset_reg & core_rst_n;
    if reg_reset & request & core_reset_reg then
      dropped_in_reset := !core_rst_n;
      dropped_at_release := core_rst_n;
    end;
    if start & !reg_reset then
      power_up_request := false;
      dropped_in_reset := false;
      dropped_at_release := false;
    end;

    -- take the request and its answer
    if answer & !discard then
      rdata_q := read_data_hold;
    end;
    if start then
      request_access := access;
    end;
    if reg_reset then
      ack_q := false;
    elsif finish & !discard then
      ack_q := true;
    elsif !csr_req then
      ack_q := false;
    end;
    if reg_reset then
      discard := true;
    elsif start then
      discard := false;
    end;
    if reg_reset then
      request := request & !acknowledge_reg & !core_reset_reg;
    elsif start then
      request := true;
    elsif finish then
      request := false;
    end;

    -- pass the acknowledge
    acknowledge_reg := FAST_SYNC = 1 & acknowledge_fast ? acknowledge : acknowledge_first;
    acknowledge_first := acknowledge;

    -- release the resets
    if core_reset then
      core_reset_reg := true;
    elsif FAST_SYNC = 1 & reset_fast then
      core_reset_reg := false;
    else
      core_reset_reg := core_reset_reg_first;
    end;
    core_reset_reg_first := core_reset;
    if !reg_rst_n then
      reg_reset := true;
    elsif FAST_SYNC = 1 & reg_reset_fast then
      reg_reset := false;
    else
      reg_reset := reg_reset_first;
    end;
    reg_reset_first := !reg_rst_n;

    -- note the answer
    if csr_ack() & !ack_seen & phase = REQUEST then
      cover "csr_ack high again after a core reset" answered;
      cover "answer performed again after a core reset" !answered & epoch > 0 & rdata_q.epoch = epoch;
      if !answered then
        first_answer := rdata_q;
      end;
      answered := true;
    end;

    -- drive the software side
    switch phase
    case IDLE:
      if move then
        csr_req := true;
        phase := REQUEST;
        access := (access + 1) % ACCESSES;
        answered := false;
        answered_before_reset := false;
        undefine first_answer;
      end;
    case REQUEST:
      if move & ack_seen then
        csr_req := false;
        phase := RELEASE;
      end;
    case RELEASE:
      if !ack_seen then
        phase := IDLE;
      end;
    end;

    -- count the edges of the core reset
    if !core_rst_n & core_reset_low < CORE_RESET_LOW then
      core_reset_low := core_reset_low + 1;
    end;
    if !reg_rst_n & reg_reset_low < REG_RESET_LOW then
      reg_reset_low := reg_reset_low + 1;
    end;
    core_edges := 0;
  end;
end;

-- Data
invariant "read from before a core reset answered after its release"
  csr_ack() & phase != IDLE & !answered_before_reset -> rdata_q.epoch = epoch;

invariant "answer carries another access's data"
  csr_ack() & phase != IDLE -> rdata_q.access = access;

invariant "answer changed after csr_ack rose"
  csr_ack() & phase != IDLE -> rdata_q = first_answer;

-- Deadlock
liveness "every access ends"
  phase = IDLE & !request & !acknowledge & !acknowledge_reg & core_rst_n & !core_reset_reg;
