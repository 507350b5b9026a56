-- Register handshakes between hclk and clk

const
  BOUND_RESET: 0;
  MAX_VALUE: 1;

type
  value_t: 0..MAX_VALUE;
  write_t: enum { W_NONE, W_BOUND, W_CLEAR };
  phase_t: enum { P_IDLE, P_REQ, P_DROP, P_AGAIN };

  -- two-flop synchronizer in the receiving domain
  sync_t: record
    f1: boolean;
    f2: boolean;
    recent: boolean;
  end;

  fault_t: record
    valid: boolean;
    stale: boolean;
  end;

  snapshot_t: record
    bound_echo: boolean;
    clear_echo: boolean;
    fault: fault_t;
  end;

var
  -- hclk domain
  h_bound: value_t;
  h_dirty: boolean;
  h_phase: phase_t;
  h_rst: boolean;
  h_echo_c: boolean;
  h_b_req: boolean;
  h_b_data: value_t;
  h_b_ack: boolean;
  h_clr_req: boolean;
  h_clr_ack: boolean;
  h_snap_seen: boolean;
  h_copy: fault_t;
  h_write: write_t;
  h_wvalue: value_t;
  h_wlaunched: boolean;
  h_s_snap: sync_t;
  h_s_crst: sync_t;
  h_s_cecho: sync_t;

  -- clk domain
  c_rst_n: boolean;
  c_r1: boolean;
  c_r2: boolean;
  c_phase: phase_t;
  c_rst: boolean;
  c_echo_h: boolean;
  c_ready: boolean;
  c_bound: value_t;
  c_b_seen: boolean;
  c_clr_seen: boolean;
  c_fault: fault_t;
  c_snap_req: boolean;
  c_snap: snapshot_t;
  c_snap_sent: boolean;
  c_s_breq: sync_t;
  c_s_clr: sync_t;
  c_s_sack: sync_t;
  c_s_hrst: sync_t;
  c_s_hecho: sync_t;

  -- held data changed since the receiving edge before
  h_b_data_recent: boolean;
  c_snap_recent: boolean;

  -- the copy in hclk still has to be dropped for a core reset
  owes_reset: boolean;

-- register driving a synchronizer in the other domain
procedure Drive(var source: boolean; var sync: sync_t; value: boolean);
begin
  if source != value then
    source := value;
    sync.recent := true;
  end;
end;

-- a first flop that sampled a changing input may settle either way
procedure Sample(var sync: sync_t; source: boolean; meta: boolean);
begin
  sync.f2 := sync.f1;
  if sync.recent then
    sync.f1 := meta;
  else
    sync.f1 := source;
  end;
  sync.recent := false;
end;

procedure ClearFault(var entry: fault_t);
begin
  entry.valid := false;
  entry.stale := false;
end;

-- every copy of a record taken before a clear or reset is stale
procedure MarkStale();
begin
  if c_snap.fault.valid then
    c_snap.fault.stale := true;
  end;
  if h_copy.valid then
    h_copy.stale := true;
  end;
end;

-- four-phase reset request against its echo
function ResetPhase(phase: phase_t; in_reset: boolean; echo: boolean): phase_t;
begin
  if in_reset then
    if phase = P_REQ | !echo then
      return P_REQ;
    end;
    return P_AGAIN;
  end;
  switch phase
  case P_REQ:
    if echo then
      return P_DROP;
    end;
  case P_DROP:
    if !echo then
      return P_IDLE;
    end;
  case P_AGAIN:
    if !echo then
      return P_REQ;
    end;
  end;
  return phase;
end;

function HostLinked(): boolean;
begin
  return h_phase = P_IDLE & !h_s_crst.f2;
end;

function CoreLinked(): boolean;
begin
  return c_r2 & c_phase = P_IDLE & !c_s_hrst.f2;
end;

procedure ClearHostEnds();
begin
  Drive(h_b_req, c_s_breq, false);
  Drive(h_clr_req, c_s_clr, false);
  Drive(h_snap_seen, c_s_sack, false);
  h_b_ack := false;
  h_clr_ack := false;
  h_dirty := true;
  ClearFault(h_copy);
end;

procedure ClearCoreEnds();
begin
  Drive(c_snap_req, h_s_snap, false);
  c_snap_sent := false;
  c_b_seen := false;
  c_clr_seen := false;
  c_ready := false;
  undefine c_bound;
end;

procedure LaunchBound(value: value_t);
begin
  h_b_data := value;
  h_b_data_recent := true;
  Drive(h_b_req, c_s_breq, !h_b_req);
end;

procedure EndWrite();
begin
  h_write := W_NONE;
  undefine h_wvalue;
  h_wlaunched := false;
end;

-- hclk edge
-- action 0 is idle, 1 starts a FAULT clear, 2 and up a BOUND write of action - 2
ruleset ahb_reset: boolean; action: 0..MAX_VALUE + 2; m_snap: boolean; m_crst: boolean; m_cecho: boolean do
rule "hclk edge"
  (m_snap -> h_s_snap.recent) &
  (m_crst -> h_s_crst.recent) &
  (m_cecho -> h_s_cecho.recent) &
  (action != 0 -> (h_write = W_NONE & !ahb_reset))
==>
var
  core_reset_seen: boolean;
  echo_seen: boolean;
  snap_toggle: boolean;
  linked: boolean;
  bound_busy: boolean;
  clear_busy: boolean;
begin
  core_reset_seen := h_s_crst.f2;
  echo_seen := h_s_cecho.f2;
  snap_toggle := h_s_snap.f2;
  linked := HostLinked();

  h_phase := ResetPhase(h_phase, ahb_reset, echo_seen);
  Drive(h_rst, c_s_hrst, h_phase = P_REQ);

  -- The echo has no reset term. A reset here would fake the end of the other side's round.
  Drive(h_echo_c, c_s_hecho, core_reset_seen);

  if ahb_reset then
    ClearHostEnds();
    h_bound := BOUND_RESET;
    EndWrite();
    owes_reset := false;
  else

    if !linked then
      ClearHostEnds();
      if core_reset_seen & c_rst then
        owes_reset := false;
      end;

      -- ERROR while the core is in reset, otherwise wait for the link
      if core_reset_seen & h_write != W_NONE then
        EndWrite();
      else
        h_wlaunched := false;
      end;
    else
      -- snapshot from the core
      if snap_toggle != h_snap_seen then
        assert !c_snap_recent "snapshot data changed while offered";
        assert c_snap_req != h_snap_seen | !CoreLinked() "snapshot taken that the core does not offer";
        bound_busy := h_b_req != h_b_ack;
        clear_busy := h_clr_req != h_clr_ack;
        assert (c_snap.bound_echo != h_b_ack) -> bound_busy "bound acknowledge without a transfer";
        assert (c_snap.clear_echo != h_clr_ack) -> clear_busy "clear acknowledge without a transfer";
        h_b_ack := c_snap.bound_echo;
        h_clr_ack := c_snap.clear_echo;
        h_copy := c_snap.fault;
        Drive(h_snap_seen, c_s_sack, snap_toggle);

        if bound_busy & h_b_ack = h_b_req then
          if h_write = W_BOUND & h_wlaunched then
            assert !CoreLinked() | (c_ready & c_bound = h_wvalue) "BOUND write completed without the core holding it";
            h_bound := h_wvalue;
            EndWrite();
          else
            assert !CoreLinked() | (c_ready & c_bound = h_bound) "bound resend acknowledged without the core holding it";
          end;
          h_dirty := false;
        end;

        if clear_busy & h_clr_ack = h_clr_req & h_write = W_CLEAR & h_wlaunched then
          EndWrite();
        end;
      end;

      -- one transfer carries a pending write or the resend
      if h_b_req = h_b_ack then
        if h_write = W_BOUND & !h_wlaunched then
          LaunchBound(h_wvalue);
          h_wlaunched := true;
        elsif h_dirty then
          LaunchBound(h_bound);
        end;
      end;

      if h_clr_req = h_clr_ack & h_write = W_CLEAR & !h_wlaunched then
        Drive(h_clr_req, c_s_clr, !h_clr_req);
        h_wlaunched := true;
      end;
    end;

    -- address phase of a new write
    if action = 1 then
      h_write := W_CLEAR;
      h_wlaunched := false;
    elsif action != 0 then
      h_write := W_BOUND;
      h_wvalue := action - 2;
      h_wlaunched := false;
    end;
  end;

  Sample(h_s_snap, c_snap_req, m_snap);
  Sample(h_s_crst, c_rst, m_crst);
  Sample(h_s_cecho, c_echo_h, m_cecho);
  c_snap_recent := false;
end;
end;

-- clk edge
-- a faulting request at the check stage
ruleset fault: boolean; m_breq: boolean; m_clr: boolean; m_sack: boolean; m_hrst: boolean; m_hecho: boolean do
rule "clk edge"
  (m_breq -> c_s_breq.recent) &
  (m_clr -> c_s_clr.recent) &
  (m_sack -> c_s_sack.recent) &
  (m_hrst -> c_s_hrst.recent) &
  (m_hecho -> c_s_hecho.recent) &
  (fault -> c_r2)
==>
var
  core_reset: boolean;
  ahb_reset_seen: boolean;
  echo_seen: boolean;
  bound_toggle: boolean;
  clear_toggle: boolean;
  ack_toggle: boolean;
  linked: boolean;
  cleared: boolean;
begin
  core_reset := !c_r2;
  ahb_reset_seen := c_s_hrst.f2;
  echo_seen := c_s_hecho.f2;
  bound_toggle := c_s_breq.f2;
  clear_toggle := c_s_clr.f2;
  ack_toggle := c_s_sack.f2;
  linked := CoreLinked();

  -- reset release synchronizer
  c_r2 := c_r1;
  c_r1 := c_rst_n;

  c_phase := ResetPhase(c_phase, core_reset, echo_seen);
  Drive(c_rst, h_s_crst, c_phase = P_REQ);

  Drive(c_echo_h, h_s_cecho, ahb_reset_seen);

  if core_reset then
    ClearCoreEnds();
    MarkStale();
    ClearFault(c_fault);
    owes_reset := true;
  else

    -- the AHB reset drops the record when it arrives
    cleared := false;
    if ahb_reset_seen then
      MarkStale();
      ClearFault(c_fault);
      cleared := true;
    end;

    if !linked then
      ClearCoreEnds();
    else
      if bound_toggle != c_b_seen then
        assert !h_b_data_recent "bound data changed while offered";
        assert h_b_req != c_b_seen | !HostLinked() "bound taken that hclk does not offer";
        c_bound := h_b_data;
        c_ready := true;
        c_b_seen := bound_toggle;
      end;

      if clear_toggle != c_clr_seen then
        c_clr_seen := clear_toggle;
        MarkStale();
        ClearFault(c_fault);
        cleared := true;
      end;
    end;

    -- a fault in the same cycle as the clear came before it
    if fault & !cleared & !c_fault.valid then
      c_fault.valid := true;
      c_fault.stale := false;
    end;

    -- a snapshot goes out after the link comes up and whenever its content changes
    if linked & ack_toggle = c_snap_req &
       (!c_snap_sent | c_snap.bound_echo != c_b_seen | c_snap.clear_echo != c_clr_seen |
        c_snap.fault.valid != c_fault.valid) then
      c_snap_sent := true;
      c_snap.bound_echo := c_b_seen;
      c_snap.clear_echo := c_clr_seen;
      c_snap.fault := c_fault;
      c_snap_recent := true;
      Drive(c_snap_req, h_s_snap, !c_snap_req);
    end;
  end;

  Sample(c_s_breq, h_b_req, m_breq);
  Sample(c_s_clr, h_clr_req, m_clr);
  Sample(c_s_sack, h_snap_seen, m_sack);
  Sample(c_s_hrst, h_rst, m_hrst);
  Sample(c_s_hecho, h_echo_c, m_hecho);
  h_b_data_recent := false;
end;
end;

-- rst_n is asserted asynchronously and clears the release synchronizer
rule "rst_n falls"
  c_rst_n
==>
begin
  c_rst_n := false;
  c_r1 := false;
  c_r2 := false;
end;

rule "rst_n rises"
  !c_rst_n
==>
begin
  c_rst_n := true;
end;

-- power-up with both resets asserted
startstate
begin
  h_bound := BOUND_RESET;
  h_dirty := true;
  h_phase := P_REQ;
  h_rst := true;
  h_echo_c := false;
  h_b_req := false;
  h_b_data := BOUND_RESET;
  h_b_ack := false;
  h_clr_req := false;
  h_clr_ack := false;
  h_snap_seen := false;
  ClearFault(h_copy);
  h_write := W_NONE;
  undefine h_wvalue;
  h_wlaunched := false;

  c_rst_n := false;
  c_r1 := false;
  c_r2 := false;
  c_phase := P_REQ;
  c_rst := true;
  c_echo_h := false;
  c_ready := false;
  undefine c_bound;
  c_b_seen := false;
  c_clr_seen := false;
  ClearFault(c_fault);
  c_snap_req := false;
  c_snap_sent := false;
  c_snap.bound_echo := false;
  c_snap.clear_echo := false;
  ClearFault(c_snap.fault);

  h_s_snap.f1 := false;
  h_s_snap.f2 := false;
  h_s_snap.recent := false;
  h_s_crst.f1 := false;
  h_s_crst.f2 := false;
  h_s_crst.recent := true;
  h_s_cecho.f1 := false;
  h_s_cecho.f2 := false;
  h_s_cecho.recent := false;
  c_s_breq.f1 := false;
  c_s_breq.f2 := false;
  c_s_breq.recent := false;
  c_s_clr.f1 := false;
  c_s_clr.f2 := false;
  c_s_clr.recent := false;
  c_s_sack.f1 := false;
  c_s_sack.f2 := false;
  c_s_sack.recent := false;
  c_s_hrst.f1 := false;
  c_s_hrst.f2 := false;
  c_s_hrst.recent := true;
  c_s_hecho.f1 := false;
  c_s_hecho.f2 := false;
  c_s_hecho.recent := false;

  h_b_data_recent := false;
  c_snap_recent := false;
  owes_reset := false;
end;

-- properties
invariant "a ready core holds the bound that BOUND shows"
  (c_ready & HostLinked() & !(h_write = W_BOUND & h_wlaunched)) -> c_bound = h_bound;

invariant "STATUS[0] means the core holds BOUND"
  (HostLinked() & !h_dirty & h_b_req = h_b_ack & CoreLinked()) -> (c_ready & c_bound = h_bound);

invariant "FAULT never shows a record from before a completed clear or a reset"
  (h_copy.valid & h_copy.stale) -> (h_write = W_CLEAR | owes_reset);

liveness "every AHB write ends"
  h_write = W_NONE;

liveness "the core becomes ready with the bound that BOUND shows"
  HostLinked() & CoreLinked() & !h_dirty & c_ready & c_bound = h_bound;

liveness "FAULT follows the core record"
  HostLinked() & h_copy.valid = c_fault.valid;
