-- Register handshakes between hclk and clk

const
  BOUND_RESET: 0;
  MAX_VALUE: 1;

  -- run selection, rewritten by scripts/run_models.sh
  FAULTS: 1;
  BOUND_WRITES: 1;

  -- 0 lets a reset start only while both sides are linked
  OVERLAP: 1;

  -- ACK_STAGES 1 links on the first flop of the acknowledge's synchronizer, and RELEASE_WAIT 0 leaves
  -- the one-edge hold out, to show that the checks catch both
  ACK_STAGES: 2;
  RELEASE_WAIT: 1;

  -- 2 takes the acknowledge from the reset synchronizer that the receiving side reads, which lets
  -- the other side link before that side has applied the reset
  RELEASE_STAGES: 4;

type
  value_t: 0..MAX_VALUE;
  write_t: enum { W_NONE, W_BOUND, W_CLEAR };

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
  h_rstn: boolean;
  h_rstn_moved: boolean;
  h_rstn_q: boolean;
  h_core_meta: boolean;
  h_core_up: boolean;
  h_s_core_up: sync_t;
  h_core_release_meta: boolean;
  h_core_release: boolean;
  h_s_reset_ack: sync_t;
  h_settled: boolean;
  h_bound: value_t;
  h_dirty: boolean;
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

  -- clk domain
  c_rst_n: boolean;
  c_r1: boolean;
  c_r2: boolean;
  c_ahb_meta: boolean;
  c_ahb_up: boolean;
  c_s_ahb_up: sync_t;
  c_ahb_release_meta: boolean;
  c_ahb_release: boolean;
  c_s_reset_ack: sync_t;
  c_settled: boolean;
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

  -- reset levels changed since the receiving edge before
  alive_recent: boolean;
  hresetn_recent: boolean;

  -- held data changed since the receiving edge before
  h_b_data_recent: boolean;
  c_snap_recent: boolean;

  -- the copy in hclk still has to be dropped for a core reset
  owes_reset: boolean;

  -- each flop of the hclk copy of core_up holds a sample taken after the last core reset began
  h_core_up_fresh1: boolean;
  h_core_up_fresh2: boolean;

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

-- the fresh flags matter only until the copy is dropped for a core reset
procedure SettleGhosts();
begin
  if !owes_reset & c_r2 then
    h_core_up_fresh1 := false;
    h_core_up_fresh2 := false;
  end;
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

-- The acknowledge synchronizes the other side's reset synchronizer output, which falls only together
-- with our own reset, and our own reset clears both of its flops.
function Acknowledge(sync: sync_t): boolean;
begin
  if ACK_STAGES = 1 then
    return sync.f1;
  else
    return sync.f2;
  end;
end;

procedure SampleAcknowledge(var sync: sync_t; source: boolean; meta: boolean; in_reset: boolean);
begin
  if in_reset then
    sync.f1 := false;
    sync.f2 := false;
    sync.recent := false;
  else
    Sample(sync, source, meta);
  end;
end;

-- what each side sends back to tell that the other reset has been applied and released
function AhbRelease(): boolean;
begin
  if RELEASE_STAGES = 2 then
    return c_ahb_up;
  else
    return c_ahb_release;
  end;
end;

function CoreRelease(): boolean;
begin
  if RELEASE_STAGES = 2 then
    return h_core_up;
  else
    return h_core_release;
  end;
end;

function HostLinked(): boolean;
begin
  return h_s_core_up.f2 & Acknowledge(h_s_reset_ack) & (h_settled | RELEASE_WAIT = 0);
end;

function CoreLinked(): boolean;
begin
  return c_r2 & c_s_ahb_up.f2 & Acknowledge(c_s_reset_ack) & (c_settled | RELEASE_WAIT = 0);
end;

function ResetAllowed(): boolean;
begin
  return OVERLAP = 1 | (HostLinked() & CoreLinked());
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
ruleset action: 0..MAX_VALUE + 2; m_snap: boolean; m_core: boolean; m_ack: boolean; m_up: boolean do
rule "hclk edge"
  (m_snap -> h_s_snap.recent) &
  (m_core -> alive_recent) &
  (m_ack -> (h_s_reset_ack.recent & h_rstn & h_rstn_q)) &
  (m_up -> (h_s_core_up.recent & h_rstn)) &
  (action != 0 -> (h_write = W_NONE & h_rstn)) &
  (action = 1 -> FAULTS = 1) &
  (action >= 2 -> BOUND_WRITES = 1)
==>
var
  in_reset: boolean;
  core_running: boolean;
  snap_toggle: boolean;
  linked: boolean;
  bound_busy: boolean;
  clear_busy: boolean;
  release: boolean;
begin
  in_reset := !h_rstn;
  core_running := h_s_core_up.f2;
  snap_toggle := h_s_snap.f2;
  linked := HostLinked();

  if in_reset then
    ClearHostEnds();
    h_bound := BOUND_RESET;
    EndWrite();
    owes_reset := false;
  else

    -- a low core_running from before the core reset began does not drop the copy for it
    if !linked then
      ClearHostEnds();
      if !core_running & h_core_up_fresh2 then
        owes_reset := false;
      end;

      -- ERROR while the core is in reset, otherwise wait for the link
      if !core_running & h_write != W_NONE then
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

  -- release wait, synchronizers of the core reset and its release, and the core reset synchronizers
  h_settled := h_rstn & core_running & Acknowledge(h_s_reset_ack);
  SampleAcknowledge(h_s_reset_ack, AhbRelease(), m_ack, in_reset | !h_rstn_q);
  SampleAcknowledge(h_s_core_up, h_core_up, m_up, in_reset);
  h_core_up_fresh2 := h_core_up_fresh1;
  h_core_up_fresh1 := true;
  release := CoreRelease();
  if h_core_up then
    h_core_release := h_core_release_meta;
    h_core_release_meta := true;
  end;
  h_core_up := h_core_meta;
  if CoreRelease() != release then
    c_s_reset_ack.recent := true;
  end;
  if alive_recent then
    h_core_meta := m_core;
  else
    h_core_meta := c_r2;
  end;
  alive_recent := false;

  -- hresetn as sampled, the asynchronous reset of the AHB reset synchronizer in clk, one edge
  -- ahead of the end of the acknowledge's reset
  if in_reset then
    if c_ahb_up then
      c_s_ahb_up.recent := true;
    end;
    if AhbRelease() then
      h_s_reset_ack.recent := true;
    end;
    c_ahb_meta := false;
    c_ahb_up := false;
    c_ahb_release_meta := false;
    c_ahb_release := false;
    hresetn_recent := false;
  elsif !h_rstn_q then
    hresetn_recent := true;
  end;
  h_rstn_q := h_rstn;

  h_rstn_moved := false;
  Sample(h_s_snap, c_snap_req, m_snap);
  c_snap_recent := false;
  SettleGhosts();
end;
end;

-- clk edge
-- a faulting request at the check stage
ruleset fault: boolean; m_breq: boolean; m_clr: boolean; m_sack: boolean; m_ahb: boolean; m_ack: boolean;
        m_up: boolean do
rule "clk edge"
  (m_breq -> c_s_breq.recent) &
  (m_clr -> c_s_clr.recent) &
  (m_sack -> c_s_sack.recent) &
  (m_ahb -> hresetn_recent) &
  (m_ack -> (c_s_reset_ack.recent & c_r2)) &
  (m_up -> (c_s_ahb_up.recent & c_r2)) &
  (fault -> (c_r2 & FAULTS = 1))
==>
var
  core_reset: boolean;
  ahb_running: boolean;
  bound_toggle: boolean;
  clear_toggle: boolean;
  ack_toggle: boolean;
  linked: boolean;
  cleared: boolean;
  release: boolean;
begin
  core_reset := !c_r2;
  ahb_running := c_s_ahb_up.f2;
  bound_toggle := c_s_breq.f2;
  clear_toggle := c_s_clr.f2;
  ack_toggle := c_s_sack.f2;
  linked := CoreLinked();

  if core_reset then
    ClearCoreEnds();
    MarkStale();
    ClearFault(c_fault);
    owes_reset := true;
  else

    -- the AHB reset drops the record when it arrives, and it stays clear until the link is up
    cleared := false;
    if !ahb_running | !linked then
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

  -- release wait, synchronizers of the AHB reset and its release, and the reset synchronizers
  c_settled := c_r2 & ahb_running & Acknowledge(c_s_reset_ack);
  SampleAcknowledge(c_s_reset_ack, CoreRelease(), m_ack, core_reset);
  SampleAcknowledge(c_s_ahb_up, c_ahb_up, m_up, core_reset);
  release := AhbRelease();
  if c_ahb_up then
    c_ahb_release := c_ahb_release_meta;
    c_ahb_release_meta := true;
  end;
  c_ahb_up := c_ahb_meta;
  if AhbRelease() != release then
    h_s_reset_ack.recent := true;
  end;
  if hresetn_recent then
    c_ahb_meta := m_ahb;
  else
    c_ahb_meta := h_rstn_q;
  end;
  hresetn_recent := false;

  if !c_r2 & c_r1 then
    alive_recent := true;
  end;
  c_r2 := c_r1;
  c_r1 := c_rst_n;

  Sample(c_s_breq, h_b_req, m_breq);
  Sample(c_s_clr, h_clr_req, m_clr);
  Sample(c_s_sack, h_snap_seen, m_sack);
  h_b_data_recent := false;
  SettleGhosts();
end;
end;

-- rst_n is asserted asynchronously and clears the core's release synchronizer, and through it the
-- core reset synchronizer in hclk and the release synchronizer behind that
rule "rst_n falls"
  c_rst_n & ResetAllowed()
==>
begin
  c_rst_n := false;
  c_r1 := false;
  c_r2 := false;
  alive_recent := false;
  h_core_meta := false;
  if h_core_up then
    h_s_core_up.recent := true;
  end;
  if CoreRelease() then
    c_s_reset_ack.recent := true;
  end;
  h_core_up := false;
  h_core_release_meta := false;
  h_core_release := false;
  h_core_up_fresh1 := false;
  h_core_up_fresh2 := false;
end;

rule "rst_n rises"
  !c_rst_n
==>
begin
  c_rst_n := true;
end;

-- hresetn changes once at most between hclk edges, and reaches clk only through the hclk edges
rule "hresetn falls"
  h_rstn & !h_rstn_moved & ResetAllowed()
==>
begin
  h_rstn := false;
  h_rstn_moved := true;
end;

rule "hresetn rises"
  !h_rstn & !h_rstn_moved
==>
begin
  h_rstn := true;
  h_rstn_moved := true;
end;

-- power-up with both resets asserted
startstate
begin
  h_rstn := false;
  h_rstn_moved := true;
  h_rstn_q := false;
  h_core_meta := false;
  h_core_up := false;
  h_core_release_meta := false;
  h_core_release := false;
  h_settled := false;
  h_bound := BOUND_RESET;
  h_dirty := true;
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
  c_ahb_meta := false;
  c_ahb_up := false;
  c_ahb_release_meta := false;
  c_ahb_release := false;
  c_settled := false;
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
  c_s_breq.f1 := false;
  c_s_breq.f2 := false;
  c_s_breq.recent := false;
  c_s_clr.f1 := false;
  c_s_clr.f2 := false;
  c_s_clr.recent := false;
  c_s_sack.f1 := false;
  c_s_sack.f2 := false;
  c_s_sack.recent := false;
  h_s_reset_ack.f1 := false;
  h_s_reset_ack.f2 := false;
  h_s_reset_ack.recent := false;
  c_s_reset_ack.f1 := false;
  c_s_reset_ack.f2 := false;
  c_s_reset_ack.recent := false;
  h_s_core_up.f1 := false;
  h_s_core_up.f2 := false;
  h_s_core_up.recent := false;
  c_s_ahb_up.f1 := false;
  c_s_ahb_up.f2 := false;
  c_s_ahb_up.recent := false;

  alive_recent := false;
  hresetn_recent := false;
  h_b_data_recent := false;
  c_snap_recent := false;
  owes_reset := false;
  h_core_up_fresh1 := false;
  h_core_up_fresh2 := false;
end;

-- properties
invariant "a ready core holds the bound that BOUND shows"
  (c_ready & HostLinked() & !(h_write = W_BOUND & h_wlaunched)) -> c_bound = h_bound;

invariant "STATUS[0] means the core holds BOUND"
  (HostLinked() & !h_dirty & h_b_req = h_b_ack & CoreLinked()) -> (c_ready & c_bound = h_bound);

-- the core can apply hresetn before the hclk edge that clears the copy, and while hresetn is low
-- FAULT cannot be read
invariant "FAULT never shows a record from before a completed clear or a reset"
  (h_copy.valid & h_copy.stale) -> (h_write = W_CLEAR | owes_reset | !h_rstn);

liveness "every AHB write ends"
  h_write = W_NONE;

liveness "the core becomes ready with the bound that BOUND shows"
  HostLinked() & CoreLinked() & !h_dirty & c_ready & c_bound = h_bound;

liveness "FAULT follows the core record"
  HostLinked() & h_copy.valid = c_fault.valid;
