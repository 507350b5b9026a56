-- Rank, issue, partitions and result, one rule per clk edge

const
  LANES: 2;
  BANKS: 2;
  LINES: 2;
  QUEUE_DEPTH: 2;
  STORE_ENTRIES: 4;
  TRACKED: 8;
  IN_FLIGHT: 3;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  line_t: 0..LINES - 1;
  address_t: 0..BANKS * LINES;

  -- no lane, (A, none), (A, A), (A, B), (B, A), (A, C) with A and B in bank 0 and C in bank 1
  shape_t: 0..5;
  lane_data_t: array [lane_t] of boolean;
  lane_mask_t: array [lane_t] of boolean;

  lane_request_t: record
    active: boolean;
    bank: bank_t;
    line: line_t;
  end;

  request_t: record
    store: boolean;
    lane: array [lane_t] of lane_request_t;
  end;

  command_t: record
    valid: boolean;
    line: line_t;
    lanes: lane_mask_t;
  end;

  sideband_t: record
    valid: boolean;
    store: boolean;
    first: boolean;
    last: boolean;
  end;

  bank_command_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    lanes: lane_mask_t;
    wdata: lane_data_t;
  end;

  memory_stage_t: record
    valid: boolean;
    write: boolean;
    lanes: lane_mask_t;
    rdata: boolean;
  end;

  response_t: record
    lanes: lane_mask_t;
    data: lane_data_t;
  end;

var
  -- request side
  req_ready: boolean;
  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: 0..QUEUE_DEPTH;

  -- rank register and hold
  rank_valid: boolean;
  rank: request_t;
  count: 0..1;
  hold: boolean;

  -- issue register
  issue_side: sideband_t;
  issue_command: array [bank_t] of command_t;

  -- store buffer
  st_ready: boolean;
  beats: array [0..STORE_ENTRIES - 1] of lane_data_t;
  held: 0..STORE_ENTRIES;
  unreserved: 0..STORE_ENTRIES;

  -- partitions
  bank_command: array [bank_t] of bank_command_t;
  memory_stage: array [bank_t] of memory_stage_t;
  response: array [bank_t] of response_t;
  memory: array [bank_t] of array [line_t] of boolean;
  side_command: sideband_t;
  side_memory: sideband_t;
  side_response: sideband_t;

  -- result register
  res_valid: boolean;
  res_lanes: lane_mask_t;
  res_data: lane_data_t;

  -- reference in acceptance order
  expected: array [0..TRACKED - 1] of request_t;
  expected_count: 0..TRACKED;
  sent_beats: array [0..TRACKED - 1] of lane_data_t;
  sent_count: 0..TRACKED;
  reference: array [bank_t] of array [line_t] of boolean;

-- distinct lines of a request in one bank, at most two at this size
function LineCount(request: request_t; bank: bank_t): 0..2;
var
  lines: 0..2;
  seen: array [line_t] of boolean;
begin
  for line: line_t do
    seen[line] := false;
  end;
  lines := 0;
  for lane: lane_t do
    if request.lane[lane].active & request.lane[lane].bank = bank & !seen[request.lane[lane].line] then
      seen[request.lane[lane].line] := true;
      lines := lines + 1;
    end;
  end;
  return lines;
end;

function Cycles(request: request_t): 1..2;
var
  most: 1..2;
begin
  most := 1;
  for bank: bank_t do
    if LineCount(request, bank) > most then
      most := LineCount(request, bank);
    end;
  end;
  return most;
end;

-- line of rank c in a bank, lines in ascending order as the sort leaves them
function RankLine(request: request_t; bank: bank_t; c: 0..1): address_t;
var
  rank_now: 0..2;
begin
  rank_now := 0;
  for line: line_t do
    if exists lane: lane_t do
         request.lane[lane].active & request.lane[lane].bank = bank & request.lane[lane].line = line
       end then
      if rank_now = c then
        return line;
      end;
      rank_now := rank_now + 1;
    end;
  end;
  return LINES;
end;

procedure SetLane(var request: request_t; lane: lane_t; bank: bank_t; line: line_t);
begin
  request.lane[lane].active := true;
  request.lane[lane].bank := bank;
  request.lane[lane].line := line;
end;

function Shape(store: boolean; shape: shape_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.store := store;
  for lane: lane_t do
    request.lane[lane].active := false;
  end;
  switch shape
  case 1:
    SetLane(request, 0, 0, 0);
  case 2:
    SetLane(request, 0, 0, 0);
    SetLane(request, 1, 0, 0);
  case 3:
    SetLane(request, 0, 0, 0);
    SetLane(request, 1, 0, 1);
  case 4:
    SetLane(request, 0, 0, 1);
    SetLane(request, 1, 0, 0);
  case 5:
    SetLane(request, 0, 0, 0);
    SetLane(request, 1, 1, 0);
  end;
  return request;
end;

procedure ClearRequest(var request: request_t);
begin
  undefine request;
end;

procedure ClearCommand(var command: command_t);
begin
  command.valid := false;
  undefine command.line;
  undefine command.lanes;
end;

procedure ClearSide(var side: sideband_t);
begin
  side.valid := false;
  undefine side.store;
  undefine side.first;
  undefine side.last;
end;

function Requests(): 0..TRACKED;
var
  total: 0..TRACKED;
begin
  total := queue_count;
  if rank_valid then
    total := total + 1;
  end;
  if issue_side.valid & issue_side.last then
    total := total + 1;
  end;
  if side_command.valid & side_command.last then
    total := total + 1;
  end;
  if side_memory.valid & side_memory.last then
    total := total + 1;
  end;
  if side_response.valid & side_response.last then
    total := total + 1;
  end;
  return total;
end;

-- compare a result beat with the oldest accepted request
procedure CheckResult();
var
  request: request_t;
  written: lane_data_t;
begin
  assert expected_count > 0 "result beat without a request";
  request := expected[0];
  for lane: lane_t do
    assert res_lanes[lane] = request.lane[lane].active "result lanes differ from the active lanes";
  end;

  if request.store then
    assert sent_count > 0 "store completed before its data beat was accepted";
    written := sent_beats[0];
    for lane: lane_t do
      assert !res_data[lane] "store result carries data";
      if request.lane[lane].active then
        reference[request.lane[lane].bank][request.lane[lane].line] := written[lane];
      end;
    end;
    for slot := 0 to TRACKED - 2 do
      sent_beats[slot] := sent_beats[slot + 1];
    end;
    undefine sent_beats[TRACKED - 1];
    sent_count := sent_count - 1;
  else
    for lane: lane_t do
      if request.lane[lane].active then
        assert res_data[lane] = reference[request.lane[lane].bank][request.lane[lane].line] "load result differs from the reference";
      else
        assert !res_data[lane] "inactive lane carries data";
      end;
    end;
  end;

  for slot := 0 to TRACKED - 2 do
    expected[slot] := expected[slot + 1];
  end;
  undefine expected[TRACKED - 1];
  expected_count := expected_count - 1;
end;

-- one clk edge with a request of one shape and a store data beat offered or not
ruleset offer: boolean; store: boolean; shape: shape_t; beat: boolean; data: boolean do
rule "clk edge"
  (offer -> (req_ready & expected_count < IN_FLIGHT)) &
  (!offer -> (!store & shape = 0)) &
  (beat -> st_ready) &
  (!beat -> !data)
==>
var
  request: request_t;
  bank_now: bank_t;
  line_now: address_t;
  go: boolean;
  leave: boolean;
  reserve: boolean;
  pop: boolean;
  last_cycle: 0..1;
  head: lane_data_t;
  top: address_t;
begin
  -- result register
  if side_response.valid then
    for lane: lane_t do
      if side_response.first then
        res_lanes[lane] := false;
        res_data[lane] := false;
      end;
      for bank: bank_t do
        res_lanes[lane] := res_lanes[lane] | response[bank].lanes[lane];
        res_data[lane] := res_data[lane] | response[bank].data[lane];
      end;
    end;
    res_valid := side_response.last;
    if res_valid then
      CheckResult();
      undefine res_lanes;
      undefine res_data;
    end;
  else
    res_valid := false;
  end;

  -- response registers, read data only in lanes that were read
  for bank: bank_t do
    for lane: lane_t do
      response[bank].lanes[lane] := memory_stage[bank].valid & memory_stage[bank].lanes[lane];
      response[bank].data[lane] := memory_stage[bank].valid & !memory_stage[bank].write &
                                   memory_stage[bank].lanes[lane] & memory_stage[bank].rdata;
    end;
  end;
  side_response := side_memory;

  -- SRAM edge, the highest lane wins on a write
  for bank: bank_t do
    if bank_command[bank].valid then
      memory_stage[bank].valid := true;
      memory_stage[bank].write := bank_command[bank].write;
      memory_stage[bank].lanes := bank_command[bank].lanes;
      if bank_command[bank].write then
        top := LANES;
        for lane: lane_t do
          if bank_command[bank].lanes[lane] then
            top := lane;
          end;
        end;
        if top != LANES then
          memory[bank][bank_command[bank].line] := bank_command[bank].wdata[top];
        end;
        undefine memory_stage[bank].rdata;
      else
        memory_stage[bank].rdata := memory[bank][bank_command[bank].line];
      end;
    else
      memory_stage[bank].valid := false;
      undefine memory_stage[bank].write;
      undefine memory_stage[bank].lanes;
      undefine memory_stage[bank].rdata;
    end;
  end;
  side_memory := side_command;

  -- partition command registers take the head beat as cmd_wdata
  pop := issue_side.valid & issue_side.store & issue_side.last;
  if issue_side.valid & issue_side.store then
    assert held > 0 "store reaches the partitions without a beat";
    head := beats[0];
  else
    undefine head;
  end;
  for bank: bank_t do
    if issue_command[bank].valid then
      bank_command[bank].valid := true;
      bank_command[bank].write := issue_side.store;
      bank_command[bank].line := issue_command[bank].line;
      bank_command[bank].lanes := issue_command[bank].lanes;
      if issue_side.store then
        bank_command[bank].wdata := head;
      else
        undefine bank_command[bank].wdata;
      end;
    else
      bank_command[bank].valid := false;
      undefine bank_command[bank].write;
      undefine bank_command[bank].line;
      undefine bank_command[bank].lanes;
      undefine bank_command[bank].wdata;
    end;
  end;
  side_command := issue_side;

  -- issue register takes cycle c of R
  go := rank_valid & !(rank.store & count = 0 & unreserved = 0);
  reserve := go & rank.store & count = 0;
  leave := false;
  if go then
    last_cycle := Cycles(rank) - 1;
    leave := count = last_cycle;
    issue_side.valid := true;
    issue_side.store := rank.store;
    issue_side.first := count = 0;
    issue_side.last := leave;
    for bank: bank_t do
      line_now := RankLine(rank, bank, count);
      if line_now = LINES then
        ClearCommand(issue_command[bank]);
      else
        issue_command[bank].valid := true;
        issue_command[bank].line := line_now;
        for lane: lane_t do
          issue_command[bank].lanes[lane] := rank.lane[lane].active & rank.lane[lane].bank = bank &
                                             rank.lane[lane].line = line_now;
        end;
      end;
    end;
  else
    ClearSide(issue_side);
    for bank: bank_t do
      ClearCommand(issue_command[bank]);
    end;
  end;

  -- rank register loads only while hold is low
  if hold then
    assert rank_valid & !leave "hold high with nothing to hold";
    if go then
      count := count + 1;
    end;
  else
    assert !rank_valid | leave "rank register overwritten before its last cycle";
    count := 0;
    if queue_count > 0 then
      rank_valid := true;
      rank := queue[0];
      for slot := 0 to QUEUE_DEPTH - 2 do
        queue[slot] := queue[slot + 1];
      end;
      ClearRequest(queue[QUEUE_DEPTH - 1]);
      queue_count := queue_count - 1;
    else
      rank_valid := false;
      ClearRequest(rank);
    end;
  end;

  -- request accepted into the queue
  if offer then
    request := Shape(store, shape);
    assert queue_count < QUEUE_DEPTH "queue overflow";
    queue[queue_count] := request;
    queue_count := queue_count + 1;
    assert expected_count < TRACKED "too many requests in flight for the model";
    expected[expected_count] := request;
    expected_count := expected_count + 1;
  end;

  -- store buffer, the pop comes before the push in the same edge
  if pop then
    for slot := 0 to STORE_ENTRIES - 2 do
      beats[slot] := beats[slot + 1];
    end;
    undefine beats[STORE_ENTRIES - 1];
    held := held - 1;
  end;
  if reserve then
    assert unreserved > 0 "two stores share one beat";
    unreserved := unreserved - 1;
  end;
  if beat then
    assert held < STORE_ENTRIES "store buffer overflow";
    beats[held][0] := data;
    beats[held][1] := !data;
    held := held + 1;
    unreserved := unreserved + 1;
    assert sent_count < TRACKED "too many beats in flight for the model";
    sent_beats[sent_count][0] := data;
    sent_beats[sent_count][1] := !data;
    sent_count := sent_count + 1;
  end;

  -- registered readies and hold, from the counts after this edge
  st_ready := held <= 2;
  req_ready := queue_count < QUEUE_DEPTH;
  hold := rank_valid & (count < Cycles(rank) - 1 | (rank.store & count = 0 & unreserved = 0));
end;
end;

startstate
begin
  req_ready := true;
  for slot := 0 to QUEUE_DEPTH - 1 do
    ClearRequest(queue[slot]);
  end;
  queue_count := 0;
  rank_valid := false;
  ClearRequest(rank);
  count := 0;
  hold := false;
  ClearSide(issue_side);
  for bank: bank_t do
    ClearCommand(issue_command[bank]);
  end;
  st_ready := true;
  undefine beats;
  held := 0;
  unreserved := 0;
  for bank: bank_t do
    bank_command[bank].valid := false;
    undefine bank_command[bank].write;
    undefine bank_command[bank].line;
    undefine bank_command[bank].lanes;
    undefine bank_command[bank].wdata;
    memory_stage[bank].valid := false;
    undefine memory_stage[bank].write;
    undefine memory_stage[bank].lanes;
    undefine memory_stage[bank].rdata;
    for lane: lane_t do
      response[bank].lanes[lane] := false;
      response[bank].data[lane] := false;
    end;
    for line: line_t do
      memory[bank][line] := false;
      reference[bank][line] := false;
    end;
  end;
  ClearSide(side_command);
  ClearSide(side_memory);
  ClearSide(side_response);
  res_valid := false;
  undefine res_lanes;
  undefine res_data;
  undefine expected;
  expected_count := 0;
  undefine sent_beats;
  sent_count := 0;
end;

invariant "every accepted request is in the pipeline exactly once"
  expected_count = Requests();

invariant "the beats held are never fewer than those reserved"
  unreserved <= held;

invariant "at most three beats are held"
  held <= 3;

liveness "a store waiting for its beat always gets one"
  !(rank_valid & rank.store & count = 0 & unreserved = 0);
