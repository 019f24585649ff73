-- Ring and core register handshake

const
  CORE_RESET_EDGES: 5;
  RING_RESET_EDGES: 2;
  CLK_EDGES_PER_RING_CYCLE: 2;

type
  packet_t: enum {NO_PACKET, PASSING, READ, WRITE};
  answer_t: enum {UNANSWERED, ANSWERED_OK, ANSWERED_RESET};

var
  -- Let ring_clk fire only after two clk edges. The clocks are 100 MHz and
  -- 1.1 GHz, and with one edge an acknowledge left over from a request that a
  -- ring reset cut off answers the next request OK.
  clk_edges: 0..CLK_EDGES_PER_RING_CYCLE;

  -- config_regs
  core_reset: boolean;
  core_reset_count: 0..CORE_RESET_EDGES;
  acknowledged: boolean;
  armed: boolean;
  reset_seen_level: boolean;
  hold_valid: boolean;
  request_first: boolean;
  request_sync: boolean;
  reset_seen_first: boolean;
  reset_seen_sync: boolean;

  -- ring_node
  ring_reset: boolean;
  ring_reset_count: 0..RING_RESET_EDGES;
  holding: boolean;
  requesting: boolean;
  responding: boolean;
  accepting_before: boolean;
  reset_toggle: boolean;
  held_write: boolean;
  acknowledge_first: boolean;
  acknowledge_sync: boolean;
  accepting_first: boolean;
  accepting_sync: boolean;

  -- History of the packet that the node took last, with its answer. A core
  -- reset clears the effect flag, because it returns every register that a
  -- write can set to 0.
  answer: answer_t;
  captured: boolean;
  applied: boolean;
  effect: boolean;
  dropped: boolean;
  hold_has_packet: boolean;

startstate "both sides in reset"
  clk_edges := CLK_EDGES_PER_RING_CYCLE;

  core_reset := true;
  core_reset_count := 0;
  acknowledged := false;
  armed := false;
  reset_seen_level := false;
  hold_valid := false;
  request_first := false;
  request_sync := false;
  reset_seen_first := false;
  reset_seen_sync := false;

  ring_reset := true;
  ring_reset_count := 0;
  holding := false;
  requesting := false;
  responding := false;
  accepting_before := false;
  reset_toggle := false;
  held_write := false;
  acknowledge_first := false;
  acknowledge_sync := false;
  accepting_first := false;
  accepting_sync := false;

  answer := UNANSWERED;
  captured := false;
  applied := false;
  effect := false;
  dropped := false;
  hold_has_packet := false;
endstartstate;

-- Core clock

-- Apply the held write at an edge chosen freely after its capture. The edge
-- stands for the drain, the commands and the register update at FINISH alike.
ruleset finish: boolean do
  rule "clk edge"
    !finish | (hold_valid & !core_reset)
  ==>
  var
    capture: boolean;
    reset_answered: boolean;
  begin
    if clk_edges < CLK_EDGES_PER_RING_CYCLE then
      clk_edges := clk_edges + 1;
    endif;

    capture := request_sync & armed & !acknowledged & !hold_valid;
    reset_answered := reset_seen_sync != reset_seen_level;

    if core_reset then
      if hold_has_packet & answer = UNANSWERED then
        dropped := true;
      endif;
      acknowledged := false;
      armed := false;
      reset_seen_level := reset_seen_sync;
      hold_valid := false;
      hold_has_packet := false;
      effect := false;
      if core_reset_count < CORE_RESET_EDGES then
        core_reset_count := core_reset_count + 1;
      endif;
    else
      if capture then
        captured := true;
        if held_write then
          hold_has_packet := true;
        endif;
      endif;
      if finish & hold_has_packet then
        applied := true;
        effect := true;
        hold_has_packet := false;
      endif;
      acknowledged := capture | (acknowledged & request_sync);
      armed := armed | (reset_answered & !request_sync);
      hold_valid := (hold_valid & !finish) | (capture & held_write);
    endif;

    -- Sample the ring side, with no reset
    request_sync := request_first;
    request_first := requesting;
    reset_seen_sync := reset_seen_first;
    reset_seen_first := reset_toggle;
  end;
endruleset;

rule "rst_n asserted"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_count := 0;
end;

-- The reset synchronizer and the reset pipeline hold config_regs in reset for
-- at least five clk edges, however short the pulse on rst_n.
rule "core reset released"
  core_reset & core_reset_count = CORE_RESET_EDGES
==>
begin
  core_reset := false;
end;

-- Ring clock

-- A passing packet is one for another node or a BUSY reply, and delays the
-- response by a cycle.
ruleset incoming: packet_t do
  rule "ring_clk edge"
    clk_edges = CLK_EDGES_PER_RING_CYCLE
    & (incoming = NO_PACKET | incoming = PASSING | (!holding & !ring_reset))
  ==>
  var
    take: boolean;
    emit: boolean;
    waiting: boolean;
    core_down: boolean;
    core_up: boolean;
  begin
    clk_edges := 0;

    take := incoming = READ | incoming = WRITE;
    emit := responding & incoming = NO_PACKET;
    waiting := holding & !requesting & !responding;
    core_down := !accepting_sync & !requesting;
    core_up := accepting_sync & accepting_before;

    if ring_reset then
      holding := false;
      requesting := false;
      responding := false;
          accepting_before := false;
      reset_toggle := false;
      if ring_reset_count < RING_RESET_EDGES then
        ring_reset_count := ring_reset_count + 1;
      endif;
    else
      accepting_before := accepting_sync;

      if core_down then
        reset_toggle := !reset_toggle;
      endif;

      if take then
        holding := true;
        held_write := incoming = WRITE;
        answer := UNANSWERED;
        captured := false;
        applied := false;
        effect := false;
        dropped := false;
        hold_has_packet := false;
      endif;

      if emit then
        holding := false;
        responding := false;
      endif;

      if waiting then
        if !accepting_sync then
          responding := true;
          answer := ANSWERED_RESET;
        elsif core_up & !acknowledge_sync then
          requesting := true;
        endif;
      endif;

      if requesting then
        if acknowledge_sync then
          requesting := false;
          responding := true;
                  answer := ANSWERED_OK;
        elsif !accepting_sync then
          requesting := false;
          responding := true;
          answer := ANSWERED_RESET;
        endif;
      endif;
    endif;

    -- Sample the core side, with no reset
    acknowledge_sync := acknowledge_first;
    acknowledge_first := acknowledged;
    accepting_sync := accepting_first;
    accepting_first := armed;
  end;
endruleset;

rule "ring_rst_n asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  ring_reset_count := 0;
end;

rule "ring reset released"
  ring_reset & ring_reset_count = RING_RESET_EDGES
==>
begin
  ring_reset := false;
end;

-- Properties

invariant "a request answered OK was captured"
  answer = ANSWERED_OK -> captured;

invariant "a write answered RESET has no effect after the core reset"
  answer = ANSWERED_RESET -> !effect;

liveness "handshake returns to rest"
  !core_reset & !ring_reset & armed & !holding & !hold_valid & !acknowledged;

cover "write held while the core is in reset"
  holding & held_write & core_reset;

cover "write answered RESET"
  answer = ANSWERED_RESET & held_write;

cover "captured request answered RESET"
  answer = ANSWERED_RESET & captured;

cover "write applied before the reset that it was answered RESET for"
  answer = ANSWERED_RESET & applied;

cover "write answered OK after a core reset dropped it"
  answer = ANSWERED_OK & dropped;

cover "ring reset drops a captured request"
  captured & !holding & answer = UNANSWERED;
