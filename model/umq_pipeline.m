-- Madura-UMQ append, scan and squeeze pipelines, cycle by cycle

const
  RING_COUNT : 2;
  SEGMENT_COUNT : 4;
  SEGMENT_ENTRIES : 4;
  ROW_ENTRIES : 2;
  SEQUENCE_RANGE : 8;
  SEQUENCE_HALF : 4;
  MESSAGE_COUNT : 2;
  REQUEST_COUNT : 2;
  ISSUE_SLOTS : 3;
  BUFFER_DEPTH : 2;
  RESERVE : 2;

type
  ring_t : scalarset(RING_COUNT);
  segment_t : scalarset(SEGMENT_COUNT);
  message_t : scalarset(MESSAGE_COUNT);
  request_t : scalarset(REQUEST_COUNT);
  offset_t : 0..SEGMENT_ENTRIES;
  bank_t : 0..ROW_ENTRIES-1;
  sequence_t : 0..SEQUENCE_RANGE-1;
  tag_t : scalarset(2);

  position_t : record
    segment : segment_t;
    offset : offset_t;
  end;

  bound_t : record
    sequence : sequence_t;
    offset : offset_t;
  end;

  entry_t : record
    valid : boolean;
    tag : tag_t;
    message : message_t;
  end;

  segment_record_t : record
    free : boolean;
    owner : ring_t;
    next : segment_t;
    sequence : sequence_t;
  end;

  -- The next sequence number of every ring is kept at zero (see advance_sequence)
  ring_record_t : record
    head : segment_t;
    tail : segment_t;
    tail_offset : offset_t;
    scan : position_t;
    count : 0..MESSAGE_COUNT;
  end;

  arrival_stage_t : record
    message : message_t;
    target : position_t;
  end;

  read_stage_t : record
    request : request_t;
    segment : segment_t;
    start : offset_t;
  end;

  -- A word that was not yet written when S3 read it is marked stale
  lane_t : record
    result : enum { LANE_STALE, LANE_OTHER, LANE_MATCH };
    message : message_t;
  end;

  compare_stage_t : record
    request : request_t;
    segment : segment_t;
    start : offset_t;
    lanes : array [bank_t] of lane_t;
  end;

  squeeze_read_t : record
    segment : segment_t;
    start : offset_t;
  end;

  write_t : record
    ring : ring_t;
    target : position_t;
    message : message_t;
  end;

  buffer_t : record
    items : array [0..BUFFER_DEPTH-1] of write_t;
    length : 0..BUFFER_DEPTH;
  end;

  message_record_t : record
    state : enum { MESSAGE_IDLE, MESSAGE_APPENDING, MESSAGE_WRITING, MESSAGE_STORED,
                   MESSAGE_MOVING };
    ring : ring_t;
    tag : tag_t;
  end;

  request_record_t : record
    state : enum { REQUEST_IDLE, REQUEST_FRONT, REQUEST_QUEUED, REQUEST_FLIGHT };
    ring : ring_t;
    tag : tag_t;
    expected : message_t;
    bound : bound_t;
    started : boolean;
    first : position_t;
    position : position_t;
  end;

  arrival_order_t : record
    items : array [0..MESSAGE_COUNT-1] of message_t;
    length : 0..MESSAGE_COUNT;
  end;

var
  -- stores and tables
  entries : array [segment_t] of array [0..SEGMENT_ENTRIES-1] of entry_t;
  segments : array [segment_t] of segment_record_t;
  rings : array [ring_t] of ring_record_t;

  -- append pipeline
  arrival_ready : boolean;
  arrival_waiting : boolean;
  a0 : message_t;
  a1 : message_t;
  a2 : arrival_stage_t;

  -- scan pipeline
  s0 : request_t;
  s1 : request_t;
  queue : array [0..REQUEST_COUNT-1] of request_t;
  queue_length : 0..REQUEST_COUNT;
  flight : array [0..ISSUE_SLOTS-1] of request_t;
  flight_length : 0..ISSUE_SLOTS;
  s3 : read_stage_t;
  s4 : compare_stage_t;
  hole : position_t;

  -- squeeze pipeline
  squeeze_ring : ring_t;
  squeeze_destination : position_t;
  squeeze_source : position_t;
  squeeze_target : ring_t;
  squeeze_share : 0..3;
  q3 : squeeze_read_t;
  buffers : array [bank_t] of buffer_t;

  -- reference side
  messages : array [message_t] of message_record_t;
  requests : array [request_t] of request_record_t;
  arrival_order : array [ring_t] of arrival_order_t;


-- Positions and sequence numbers

function sequence_before(a : sequence_t; b : sequence_t) : boolean;
var
  difference : sequence_t;
begin
  difference := (b + SEQUENCE_RANGE - a) % SEQUENCE_RANGE;
  return difference != 0 & difference < SEQUENCE_HALF;
end;

function point_before(a_sequence : sequence_t; a_offset : offset_t;
                      b_sequence : sequence_t; b_offset : offset_t) : boolean;
var
  left_sequence : sequence_t;
  left_offset : offset_t;
  right_sequence : sequence_t;
  right_offset : offset_t;
begin
  left_sequence := a_sequence;
  left_offset := a_offset;
  if left_offset = SEGMENT_ENTRIES then
    left_sequence := (left_sequence + 1) % SEQUENCE_RANGE;
    left_offset := 0;
  endif;
  right_sequence := b_sequence;
  right_offset := b_offset;
  if right_offset = SEGMENT_ENTRIES then
    right_sequence := (right_sequence + 1) % SEQUENCE_RANGE;
    right_offset := 0;
  endif;
  if left_sequence = right_sequence then
    return left_offset < right_offset;
  endif;
  return sequence_before(left_sequence, right_sequence);
end;

function before_bound(segment : segment_t; offset : offset_t; bound : bound_t) : boolean;
begin
  return point_before(segments[segment].sequence, offset, bound.sequence, bound.offset);
end;

function position_before(a : position_t; b : position_t) : boolean;
begin
  return point_before(segments[a.segment].sequence, a.offset,
                      segments[b.segment].sequence, b.offset);
end;

function row_start(offset : offset_t) : offset_t;
begin
  return offset - offset % ROW_ENTRIES;
end;

procedure normalize(var position : position_t);
begin
  if position.offset = SEGMENT_ENTRIES & !isundefined(segments[position.segment].next) then
    position.segment := segments[position.segment].next;
    position.offset := 0;
  endif;
end;

procedure step(var position : position_t);
begin
  if position.offset + 1 < SEGMENT_ENTRIES then
    position.offset := position.offset + 1;
  elsif isundefined(segments[position.segment].next) then
    position.offset := SEGMENT_ENTRIES;
  else
    position.segment := segments[position.segment].next;
    position.offset := 0;
  endif;
end;

procedure take_bound(ring : ring_t; var bound : bound_t);
begin
  if isundefined(rings[ring].tail) | rings[ring].tail_offset = SEGMENT_ENTRIES then
    bound.sequence := 0;
    bound.offset := 0;
  else
    bound.sequence := segments[rings[ring].tail].sequence;
    bound.offset := rings[ring].tail_offset;
  endif;
end;

-- The serial compare only sees differences, so the model keeps every ring's
-- next number at zero and ages the numbers in use instead of counting up.
procedure advance_sequence(ring : ring_t);
begin
  for segment : segment_t do
    if !segments[segment].free then
      if segments[segment].owner = ring then
        segments[segment].sequence := (segments[segment].sequence + SEQUENCE_RANGE - 1) % SEQUENCE_RANGE;
      endif;
    endif;
  endfor;
  for request : request_t do
    if requests[request].state = REQUEST_QUEUED | requests[request].state = REQUEST_FLIGHT then
      if requests[request].ring = ring then
        requests[request].bound.sequence := (requests[request].bound.sequence + SEQUENCE_RANGE - 1) % SEQUENCE_RANGE;
      endif;
    endif;
  endfor;
end;

function owns(ring : ring_t; segment : segment_t) : boolean;
begin
  return !segments[segment].free & segments[segment].owner = ring;
end;

function free_count() : 0..SEGMENT_COUNT;
var
  count : 0..SEGMENT_COUNT;
begin
  count := 0;
  for segment : segment_t do
    if segments[segment].free then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure free_segment(segment : segment_t);
begin
  if segments[segment].free then
    error "segment freed twice";
  endif;
  for offset := 0 to SEGMENT_ENTRIES-1 do
    if entries[segment][offset].valid then
      if isundefined(hole.segment) | hole.segment != segment | hole.offset != offset then
        error "segment freed with a live entry";
      endif;
    endif;
  endfor;
  segments[segment].free := true;
  undefine segments[segment].owner;
  undefine segments[segment].next;
  undefine segments[segment].sequence;
end;

-- A ring's segments carry consecutive numbers, so unlinking one leaves a
-- gap. Every segment from the head to the destination moves up by one to
-- close it. Nothing refers to these segments by number, because
-- no request of the ring is in S2 to S4 and every waiting snapshot lies
-- beyond the unlinked segment.
procedure renumber(ring : ring_t; last : segment_t);
var
  segment : segment_t;
  done : boolean;
begin
  segment := rings[ring].head;
  done := false;
  for index := 1 to SEGMENT_COUNT do
    if !done then
      segments[segment].sequence := (segments[segment].sequence + 1) % SEQUENCE_RANGE;
      if segment = last then
        done := true;
      else
        segment := segments[segment].next;
      endif;
    endif;
  endfor;
end;


-- Reference side

procedure claim(request : request_t);
var
  ring : ring_t;
  message : message_t;
begin
  ring := requests[request].ring;
  undefine requests[request].expected;
  for index := 0 to MESSAGE_COUNT-1 do
    if index < arrival_order[ring].length & isundefined(requests[request].expected) then
      message := arrival_order[ring].items[index];
      if messages[message].tag = requests[request].tag &
         !(exists other : request_t do
             requests[other].state != REQUEST_IDLE & other != request &
             !isundefined(requests[other].expected) & requests[other].expected = message
           endexists) then
        requests[request].expected := message;
      endif;
    endif;
  endfor;
end;

procedure remove_arrival(ring : ring_t; message : message_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to MESSAGE_COUNT-1 do
    if index < arrival_order[ring].length & arrival_order[ring].items[index] = message then
      found := true;
    endif;
    if found & index + 1 < arrival_order[ring].length then
      arrival_order[ring].items[index] := arrival_order[ring].items[index + 1];
    endif;
  endfor;
  arrival_order[ring].length := arrival_order[ring].length - 1;
  undefine arrival_order[ring].items[arrival_order[ring].length];
end;

-- Result port, checked against the reference
procedure deliver_hit(request : request_t; message : message_t; tag : tag_t);
begin
  if requests[request].state != REQUEST_FLIGHT then
    error "result for a request that is not in S2 to S4";
  endif;
  if messages[message].state != MESSAGE_STORED then
    error "result for a message that is not stored";
  endif;
  assert messages[message].ring = requests[request].ring "result carries a message of another ring";
  assert tag = messages[message].tag "result carries another message's tag";
  assert tag = requests[request].tag "result does not match its request";
  assert !isundefined(requests[request].expected) "hit where the reference misses";
  assert requests[request].expected = message "hit is not the oldest eligible message";
  remove_arrival(messages[message].ring, message);
  undefine messages[message];
  messages[message].state := MESSAGE_IDLE;
  undefine requests[request];
  requests[request].state := REQUEST_IDLE;
end;

procedure deliver_miss(request : request_t);
begin
  if requests[request].state != REQUEST_FLIGHT then
    error "result for a request that is not in S2 to S4";
  endif;
  assert isundefined(requests[request].expected) "miss where the reference hits";
  undefine requests[request];
  requests[request].state := REQUEST_IDLE;
end;


-- Request queue and issue engine

procedure remove_flight(request : request_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to ISSUE_SLOTS-1 do
    if index < flight_length & flight[index] = request then
      found := true;
    endif;
    if found & index + 1 < flight_length then
      flight[index] := flight[index + 1];
    endif;
  endfor;
  flight_length := flight_length - 1;
  undefine flight[flight_length];
end;

procedure remove_queued(request : request_t);
var
  found : boolean;
begin
  found := false;
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length & queue[index] = request then
      found := true;
    endif;
    if found & index + 1 < queue_length then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

function in_flight(ring : ring_t) : boolean;
begin
  return exists index : 0..ISSUE_SLOTS-1 do
    index < flight_length & requests[flight[index]].ring = ring
  endexists;
end;

function buffers_hold(ring : ring_t) : boolean;
begin
  return exists bank : bank_t do
    exists index : 0..BUFFER_DEPTH-1 do
      index < buffers[bank].length & buffers[bank].items[index].ring = ring
    endexists
  endexists;
end;

function squeeze_holds(ring : ring_t) : boolean;
begin
  if !isundefined(squeeze_ring) then
    if squeeze_ring = ring then
      return true;
    endif;
  endif;
  return buffers_hold(ring);
end;

-- Oldest waiting request of its ring, unless the ring is left to the squeeze
function takeable(request : request_t) : boolean;
var
  ring : ring_t;
begin
  ring := requests[request].ring;
  if !isundefined(squeeze_target) then
    if squeeze_target = ring then
      return false;
    endif;
  endif;
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length then
      if queue[index] = request then
        return true;
      endif;
      if requests[queue[index]].ring = ring then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

-- First row: every older request of the ring in S2 to S4 has issued it or
-- has no rows left. An older request that has not started holds back the
-- younger one. The model picks a start only when the first row issues, so
-- such a request stands for one whose guessed first row is still to issue,
-- and a start that is not yet fixed counts as no row read. For an older
-- request that starts at scan the RTL relies on the S4 row-order check
-- instead, which this model leaves out.
function first_row_free(request : request_t; row : position_t) : boolean;
var
  other : request_t;
begin
  for index := 0 to ISSUE_SLOTS-1 do
    if index < flight_length then
      other := flight[index];
      if other = request then
        return true;
      endif;
      if requests[other].ring = requests[request].ring then
        if !requests[other].started then
          return false;
        endif;
        if !isundefined(requests[other].position.segment) then
          if !position_before(row, requests[other].position) then
            return false;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;


-- Valid map outside S4

function is_hole(segment : segment_t; offset : offset_t) : boolean;
begin
  if isundefined(hole.segment) then
    return false;
  endif;
  return hole.segment = segment & hole.offset = offset;
end;

-- The valid map takes an S4 hole one cycle late. Every other reader of
-- the map must apply the same bypass as S4.
function live(segment : segment_t; offset : offset_t) : boolean;
begin
  return entries[segment][offset].valid & !is_hole(segment, offset);
end;


-- Squeeze limits

function squeeze_may_enter(ring : ring_t; segment : segment_t) : boolean;
var
  oldest : request_t;
begin
  undefine oldest;
  if segment = rings[ring].tail then
    return false;
  endif;
  for index := 0 to REQUEST_COUNT-1 do
    if index < queue_length & isundefined(oldest) then
      if requests[queue[index]].ring = ring then
        oldest := queue[index];
      endif;
    endif;
  endfor;
  if isundefined(oldest) then
    return true;
  endif;
  return before_bound(segment, SEGMENT_ENTRIES - 1, requests[oldest].bound);
end;

procedure first_hole(ring : ring_t; var hole_position : position_t);
var
  position : position_t;
  done : boolean;
begin
  undefine hole_position;
  if isundefined(rings[ring].head) then
    return;
  endif;
  position := rings[ring].scan;
  normalize(position);
  done := false;
  for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
    if !done then
      if position.offset = SEGMENT_ENTRIES then
        done := true;
      elsif !squeeze_may_enter(ring, position.segment) then
        done := true;
      elsif !live(position.segment, position.offset) then
        hole_position := position;
        done := true;
      else
        step(position);
      endif;
    endif;
  endfor;
end;

function squeeze_work(ring : ring_t) : boolean;
var
  hole_position : position_t;
  position : position_t;
  segment : segment_t;
  empty : boolean;
begin
  first_hole(ring, hole_position);
  if isundefined(hole_position.segment) then
    return false;
  endif;
  position := hole_position;
  for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
    if position.offset < SEGMENT_ENTRIES then
      if !squeeze_may_enter(ring, position.segment) then
        return false;
      endif;
      if live(position.segment, position.offset) then
        return true;
      endif;
      if position.offset = 0 & position.segment != hole_position.segment then
        segment := position.segment;
        empty := true;
        for offset := 0 to SEGMENT_ENTRIES-1 do
          if live(segment, offset) then
            empty := false;
          endif;
        endfor;
        if empty then
          return true;
        endif;
      endif;
      step(position);
    endif;
  endfor;
  return false;
end;

procedure squeeze_stop();
begin
  if !isundefined(squeeze_target) then
    if squeeze_ring = squeeze_target then
      undefine squeeze_target;
    endif;
  endif;
  undefine squeeze_ring;
  undefine squeeze_destination;
  undefine squeeze_source;
end;

-- The squeeze stops at a row boundary for a request of its ring
function squeeze_yields(ring : ring_t) : boolean;
begin
  if flight_length = ISSUE_SLOTS then
    return false;
  endif;
  return exists index : 0..REQUEST_COUNT-1 do
    index < queue_length & requests[queue[index]].ring = ring & takeable(queue[index])
  endexists;
end;


-- One clock cycle. Every stage reads the state as it was at the start of
-- the cycle, so stages are evaluated from S4 back to the ports.

procedure clock(favoured : ring_t);
var
  start_rings : array [ring_t] of ring_record_t;
  message : message_t;
  request : request_t;
  ring : ring_t;
  segment : segment_t;
  tail : segment_t;
  following : segment_t;
  destination : segment_t;
  position : position_t;
  offset : offset_t;
  hit : offset_t;
  hit_message : message_t;
  hit_tag : tag_t;
  bound : bound_t;
  last_row : boolean;
  new_hole : position_t;
  next_s3 : read_stage_t;
  next_s4 : compare_stage_t;
  next_q3 : squeeze_read_t;
  slot_used : boolean;
  index : 0..ISSUE_SLOTS;
  chosen : 0..ISSUE_SLOTS;
  turn : 0..ISSUE_SLOTS-1;
  row : position_t;
  a2_bank : 0..ROW_ENTRIES;
  valid : boolean;
  released : boolean;
  candidate : ring_t;
begin
  start_rings := rings;
  undefine new_hole;
  undefine next_s3;
  undefine next_s4;
  undefine next_q3;
  slot_used := false;

  -- S4 select with hole bypass
  if !isundefined(s4.request) then
    request := s4.request;
    ring := requests[request].ring;
    segment := s4.segment;
    bound := requests[request].bound;
    if !owns(ring, segment) then
      error "S4 applies a row of a segment that its ring does not own";
    endif;
    undefine hit;
    for bank : bank_t do
      offset := s4.start + bank;
      valid := entries[segment][offset].valid;
      if !isundefined(hole.segment) then
        if hole.segment = segment & hole.offset = offset then
          valid := false;
        endif;
      endif;
      if isundefined(hit) & valid & before_bound(segment, offset, bound) then
        switch s4.lanes[bank].result
        case LANE_STALE:
          error "S4 matches on a word read before it was written";
        case LANE_MATCH:
          hit := offset;
          hit_message := s4.lanes[bank].message;
          hit_tag := requests[request].tag;
        endswitch;
      endif;
    endfor;

    -- scan moves over holes, never past the bound
    if rings[ring].scan.segment = segment & rings[ring].scan.offset < SEGMENT_ENTRIES &
       row_start(rings[ring].scan.offset) = s4.start then
      offset := rings[ring].scan.offset;
      for bank : bank_t do
        if offset = s4.start + bank & before_bound(segment, offset, bound) then
          valid := entries[segment][offset].valid;
          if !isundefined(hole.segment) then
            if hole.segment = segment & hole.offset = offset then
              valid := false;
            endif;
          endif;
          if !isundefined(hit) then
            if hit = offset then
              valid := false;
            endif;
          endif;
          if !valid then
            offset := offset + 1;
          endif;
        endif;
      endfor;
      if offset < s4.start + ROW_ENTRIES | s4.start + ROW_ENTRIES < SEGMENT_ENTRIES then
        rings[ring].scan.offset := offset;
      elsif isundefined(segments[segment].next) then
        rings[ring].scan.offset := SEGMENT_ENTRIES;
      else
        rings[ring].scan.segment := segments[segment].next;
        rings[ring].scan.offset := 0;
      endif;
    endif;

    if !isundefined(hit) then
      new_hole.segment := segment;
      new_hole.offset := hit;
      rings[ring].count := rings[ring].count - 1;
      remove_flight(request);
      deliver_hit(request, hit_message, hit_tag);
      -- cancel its row in S3
      if !isundefined(s3.request) then
        if s3.request = request then
          undefine s3;
        endif;
      endif;
    else
      last_row := isundefined(requests[request].position.segment);
      if !isundefined(s3.request) then
        if s3.request = request then
          last_row := false;
        endif;
      endif;
      if last_row then
        remove_flight(request);
        deliver_miss(request);
      endif;
    endif;
  endif;

  -- S3 read and lane compare
  if !isundefined(s3.request) then
    next_s4.request := s3.request;
    next_s4.segment := s3.segment;
    next_s4.start := s3.start;
    for bank : bank_t do
      alias word : entries[s3.segment][s3.start + bank] do
        if isundefined(word.tag) then
          next_s4.lanes[bank].result := LANE_STALE;
        elsif word.tag = requests[s3.request].tag then
          next_s4.lanes[bank].result := LANE_MATCH;
          next_s4.lanes[bank].message := word.message;
        else
          next_s4.lanes[bank].result := LANE_OTHER;
        endif;
      endalias;
    endfor;
  endif;

  -- S2 row issue. Requests take turns in age order, starting after the
  -- one whose row is now in S3.
  turn := 0;
  if !isundefined(s3.request) then
    for place := 0 to ISSUE_SLOTS-1 do
      if place < flight_length then
        if flight[place] = s3.request then
          turn := (place + 1) % flight_length;
        endif;
      endif;
    endfor;
  endif;
  chosen := ISSUE_SLOTS;
  -- every fourth slot to the squeeze
  if arrival_waiting & squeeze_share = 3 then
    slot_used := true;
  endif;
  for step_count := 0 to ISSUE_SLOTS-1 do
    index := (turn + step_count) % ISSUE_SLOTS;
    if !slot_used & chosen = ISSUE_SLOTS & index < flight_length then
      request := flight[index];
      if !requests[request].started then
        ring := requests[request].ring;
        if isundefined(start_rings[ring].head) then
          chosen := index;
        else
          row := start_rings[ring].scan;
          normalize(row);
          row.offset := row_start(row.offset);
          if row.offset = SEGMENT_ENTRIES then
            chosen := index;
          elsif first_row_free(request, row) then
            chosen := index;
          endif;
        endif;
      elsif !isundefined(requests[request].position.segment) then
        chosen := index;
      endif;
    endif;
  endfor;

  if chosen < ISSUE_SLOTS then
    request := flight[chosen];
    ring := requests[request].ring;
    bound := requests[request].bound;
    slot_used := true;
    if !requests[request].started then
      -- first row starts at scan
      if isundefined(start_rings[ring].head) then
        undefine row;
      else
        row := start_rings[ring].scan;
        normalize(row);
      endif;
      if isundefined(row.segment) then
        remove_flight(request);
        deliver_miss(request);
      elsif row.offset = SEGMENT_ENTRIES | !before_bound(row.segment, row.offset, bound) then
        remove_flight(request);
        deliver_miss(request);
      else
        requests[request].started := true;
        row.offset := row_start(row.offset);
        requests[request].first := row;
        requests[request].position := row;
      endif;
    endif;
    if requests[request].state = REQUEST_FLIGHT then
      row := requests[request].position;
      next_s3.request := request;
      next_s3.segment := row.segment;
      next_s3.start := row.offset;
      position.segment := row.segment;
      position.offset := row.offset + ROW_ENTRIES - 1;
      step(position);
      if position.offset = SEGMENT_ENTRIES | !before_bound(position.segment, position.offset, bound) then
        undefine requests[request].position;
      else
        requests[request].position := position;
      endif;
    endif;
  endif;

  -- Q3 compaction onto the destination
  if !isundefined(q3.segment) then
    ring := squeeze_ring;
    segment := q3.segment;
    if !owns(ring, segment) then
      error "squeeze reads a segment that its ring does not own";
    endif;
    if in_flight(ring) then
      error "squeeze works on a ring with a request in S2 to S4";
    endif;
    for lane : bank_t do
      offset := q3.start + lane;
      if (segment != squeeze_destination.segment | offset > squeeze_destination.offset) &
         live(segment, offset) then
        message := entries[segment][offset].message;
        if messages[message].state != MESSAGE_STORED then
          error "squeeze moves a message that is not stored";
        endif;
        alias buffer : buffers[squeeze_destination.offset % ROW_ENTRIES] do
          if buffer.length = BUFFER_DEPTH then
            error "squeeze write buffer overflow";
          endif;
          buffer.items[buffer.length].ring := ring;
          buffer.items[buffer.length].target := squeeze_destination;
          buffer.items[buffer.length].message := message;
          buffer.length := buffer.length + 1;
        endalias;
        entries[segment][offset].valid := false;
        undefine entries[segment][offset].tag;
        undefine entries[segment][offset].message;
        messages[message].state := MESSAGE_MOVING;
        step(squeeze_destination);
      endif;
    endfor;

    if q3.start + ROW_ENTRIES = SEGMENT_ENTRIES then
      undefine following;
      if !isundefined(segments[segment].next) then
        following := segments[segment].next;
      endif;
      destination := squeeze_destination.segment;
      if segment != destination then
        assert segments[destination].next = segment "squeeze unlinks a segment that does not follow the destination";
        segments[destination].next := following;
        renumber(ring, destination);
        free_segment(segment);
        if !isundefined(squeeze_target) then
          if squeeze_target = ring then
            undefine squeeze_target;
          endif;
        endif;
      endif;
      if isundefined(following) then
        squeeze_stop();
      elsif !squeeze_may_enter(ring, following) then
        squeeze_stop();
      else
        squeeze_source.segment := following;
        squeeze_source.offset := 0;
      endif;
    else
      squeeze_source.offset := q3.start + ROW_ENTRIES;
    endif;
  endif;

  -- Q2 takes a free read slot
  if arrival_waiting & squeeze_share = 3 then
    slot_used := false;
  endif;
  if !isundefined(squeeze_ring) then
    if squeeze_yields(squeeze_ring) then
      if isundefined(q3.segment) then
        squeeze_stop();
      endif;
    elsif !slot_used & isundefined(q3.segment) &
          buffers[0].length < BUFFER_DEPTH & buffers[1].length < BUFFER_DEPTH then
      next_q3.segment := squeeze_source.segment;
      next_q3.start := squeeze_source.offset;
      slot_used := true;
    endif;
  elsif !slot_used & isundefined(q3.segment) &
        buffers[0].length = 0 & buffers[1].length = 0 then
    undefine candidate;
    if !isundefined(squeeze_target) then
      if !in_flight(squeeze_target) then
        if squeeze_work(squeeze_target) then
          candidate := squeeze_target;
        else
          undefine squeeze_target;
        endif;
      endif;
    else
      for pass := 0 to 1 do
        for other : ring_t do
          if isundefined(candidate) & ((pass = 0) = (other = favoured)) then
            if !in_flight(other) & !squeeze_yields(other) & squeeze_work(other) then
              candidate := other;
            endif;
          endif;
        endfor;
      endfor;
    endif;
    if !isundefined(candidate) then
      first_hole(candidate, position);
      squeeze_ring := candidate;
      squeeze_destination := position;
      next_q3.segment := position.segment;
      next_q3.start := row_start(position.offset);
      slot_used := true;
      squeeze_source := position;
    endif;
  endif;

  -- S2 takes the oldest waiting request it may
  undefine request;
  if flight_length < ISSUE_SLOTS then
    for place := 0 to REQUEST_COUNT-1 do
      if isundefined(request) & place < queue_length then
        if takeable(queue[place]) & !squeeze_holds(requests[queue[place]].ring) then
          request := queue[place];
        endif;
      endif;
    endfor;
  endif;
  if !isundefined(request) then
    remove_queued(request);
    requests[request].state := REQUEST_FLIGHT;
    requests[request].started := false;
    flight[flight_length] := request;
    flight_length := flight_length + 1;
  endif;

  -- S1 reads the record as it was before this cycle's A1 update, so an
  -- arrival accepted with the request stays outside its bound.
  if !isundefined(s1) then
    request := s1;
    ring := requests[request].ring;
    if isundefined(start_rings[ring].tail) | start_rings[ring].tail_offset = SEGMENT_ENTRIES then
      requests[request].bound.sequence := 0;
      requests[request].bound.offset := 0;
    else
      requests[request].bound.sequence := segments[start_rings[ring].tail].sequence;
      requests[request].bound.offset := start_rings[ring].tail_offset;
    endif;
    requests[request].state := REQUEST_QUEUED;
    queue[queue_length] := request;
    queue_length := queue_length + 1;
  endif;

  -- A2 entry write
  a2_bank := ROW_ENTRIES;
  if !isundefined(a2.message) then
    message := a2.message;
    ring := messages[message].ring;
    if !owns(ring, a2.target.segment) then
      error "append writes a segment that its ring does not own";
    endif;
    if entries[a2.target.segment][a2.target.offset].valid then
      error "append overwrites a live entry";
    endif;
    entries[a2.target.segment][a2.target.offset].valid := true;
    entries[a2.target.segment][a2.target.offset].tag := messages[message].tag;
    entries[a2.target.segment][a2.target.offset].message := message;
    messages[message].state := MESSAGE_STORED;
    a2_bank := a2.target.offset % ROW_ENTRIES;
  endif;
  undefine a2;

  -- Write buffers drain past the append
  for bank : bank_t do
    if buffers[bank].length > 0 & bank != a2_bank then
      alias write : buffers[bank].items[0] do
        if messages[write.message].state != MESSAGE_MOVING then
          error "squeeze write for a message that is not being moved";
        endif;
        if !owns(write.ring, write.target.segment) then
          error "squeeze writes a segment that its ring does not own";
        endif;
        if entries[write.target.segment][write.target.offset].valid then
          error "squeeze overwrites a live entry";
        endif;
        entries[write.target.segment][write.target.offset].valid := true;
        entries[write.target.segment][write.target.offset].tag := messages[write.message].tag;
        entries[write.target.segment][write.target.offset].message := write.message;
        messages[write.message].state := MESSAGE_STORED;
      endalias;
      for item := 0 to BUFFER_DEPTH-1 do
        if item + 1 < buffers[bank].length then
          buffers[bank].items[item] := buffers[bank].items[item + 1];
        endif;
      endfor;
      buffers[bank].length := buffers[bank].length - 1;
      undefine buffers[bank].items[buffers[bank].length];
    endif;
  endfor;

  -- A1 record update, segment pop
  if !isundefined(a1) then
    message := a1;
    ring := messages[message].ring;
    undefine tail;
    if !isundefined(rings[ring].tail) then
      tail := rings[ring].tail;
    endif;
    if isundefined(tail) | rings[ring].tail_offset = SEGMENT_ENTRIES then
      undefine segment;
      for free : segment_t do
        if isundefined(segment) & segments[free].free then
          segment := free;
        endif;
      endfor;
      if isundefined(segment) then
        error "accepted arrival finds no free segment";
      endif;
      segments[segment].free := false;
      segments[segment].owner := ring;
      segments[segment].sequence := 0;
      advance_sequence(ring);
      if isundefined(tail) then
        rings[ring].head := segment;
        rings[ring].scan.segment := segment;
        rings[ring].scan.offset := 0;
      else
        segments[tail].next := segment;
      endif;
      rings[ring].tail := segment;
      rings[ring].tail_offset := 0;
    endif;
    a2.message := message;
    a2.target.segment := rings[ring].tail;
    a2.target.offset := rings[ring].tail_offset;
    rings[ring].tail_offset := rings[ring].tail_offset + 1;
    rings[ring].count := rings[ring].count + 1;
    messages[message].state := MESSAGE_WRITING;
  endif;

  -- Head segment retire
  for other : ring_t do
    if !isundefined(start_rings[other].head) then
      segment := start_rings[other].head;
      position := start_rings[other].scan;
      normalize(position);
      if segment != start_rings[other].tail & position.segment != segment &
         rings[other].head = segment &
         !(exists place : 0..ISSUE_SLOTS-1 do
             place < flight_length & requests[flight[place]].ring = other &
             requests[flight[place]].started &
             requests[flight[place]].first.segment = segment
           endexists) then
        rings[other].head := segments[segment].next;
        if rings[other].scan.segment = segment then
          rings[other].scan.segment := segments[segment].next;
          rings[other].scan.offset := 0;
        endif;
        free_segment(segment);
      endif;
    endif;
  endfor;

  -- Empty ring release through the append port's record write. Besides
  -- the arrivals in A0 to A2, it waits for the ring's requests in S2 to S4,
  -- which may still read the segment.
  if isundefined(a1) then
    released := false;
    for pass := 0 to 1 do
      for other : ring_t do
        if !released & ((pass = 0) = (other = favoured)) then
          if !isundefined(start_rings[other].head) & start_rings[other].count = 0 &
             rings[other].count = 0 & rings[other].head = start_rings[other].head &
             !in_flight(other) & !squeeze_holds(other) &
             (isundefined(a0) | messages[a0].ring != other) &
             (isundefined(a2.message) | messages[a2.message].ring != other) then
            released := true;
            segment := rings[other].head;
            if segment = rings[other].tail then
              undefine rings[other].head;
              undefine rings[other].tail;
              undefine rings[other].scan;
              rings[other].tail_offset := 0;
            else
              rings[other].head := segments[segment].next;
              if rings[other].scan.segment = segment then
                rings[other].scan.segment := segments[segment].next;
                rings[other].scan.offset := 0;
              endif;
            endif;
            free_segment(segment);
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- Delayed hole write
  if !isundefined(hole.segment) then
    entries[hole.segment][hole.offset].valid := false;
    undefine entries[hole.segment][hole.offset].tag;
    undefine entries[hole.segment][hole.offset].message;
  endif;
  hole := new_hole;

  -- Pipeline registers
  s3 := next_s3;
  s4 := next_s4;
  q3 := next_q3;
  undefine a1;
  if !isundefined(a0) then
    a1 := a0;
  endif;
  undefine a0;
  undefine s1;
  if !isundefined(s0) then
    s1 := s0;
  endif;
  undefine s0;
  if !isundefined(s1) then
    requests[s1].state := REQUEST_FRONT;
  endif;

end;

-- Ports. A request is ordered before an arrival of the same cycle.

procedure accept_request(ring : ring_t; tag : tag_t);
var
  request : request_t;
begin
  undefine request;
  for free : request_t do
    if isundefined(request) & requests[free].state = REQUEST_IDLE then
      request := free;
    endif;
  endfor;
  requests[request].state := REQUEST_FRONT;
  requests[request].ring := ring;
  requests[request].tag := tag;
  claim(request);
  s0 := request;
end;

procedure accept_arrival(ring : ring_t; tag : tag_t);
var
  message : message_t;
begin
  undefine message;
  for free : message_t do
    if isundefined(message) & messages[free].state = MESSAGE_IDLE then
      message := free;
    endif;
  endfor;
  messages[message].state := MESSAGE_APPENDING;
  messages[message].ring := ring;
  messages[message].tag := tag;
  arrival_order[ring].items[arrival_order[ring].length] := message;
  arrival_order[ring].length := arrival_order[ring].length + 1;
  a0 := message;
  arrival_waiting := false;
  undefine squeeze_target;
end;

-- While the arrival is held, the issue engine leaves one ring to the squeeze
procedure hold_arrival(favoured : ring_t);
begin
  arrival_waiting := true;
  if isundefined(squeeze_target) then
    squeeze_target := favoured;
  endif;
end;

procedure update_ready();
begin
  arrival_ready := free_count() >= RESERVE;
  if arrival_waiting then
    if isundefined(squeeze_share) then
      squeeze_share := 0;
    else
      squeeze_share := (squeeze_share + 1) % 4;
    endif;
  else
    undefine squeeze_share;
  endif;
end;


startstate "reset"
begin
  for segment : segment_t do
    for offset := 0 to SEGMENT_ENTRIES-1 do
      entries[segment][offset].valid := false;
      undefine entries[segment][offset].tag;
      undefine entries[segment][offset].message;
    endfor;
    segments[segment].free := true;
    undefine segments[segment].owner;
    undefine segments[segment].next;
    undefine segments[segment].sequence;
  endfor;
  for ring : ring_t do
    undefine rings[ring];
    rings[ring].tail_offset := 0;
    rings[ring].count := 0;
    undefine arrival_order[ring].items;
    arrival_order[ring].length := 0;
  endfor;
  arrival_ready := true;
  arrival_waiting := false;
  undefine a0;
  undefine a1;
  undefine a2;
  undefine s0;
  undefine s1;
  undefine queue;
  queue_length := 0;
  undefine flight;
  flight_length := 0;
  undefine s3;
  undefine s4;
  undefine hole;
  undefine squeeze_ring;
  undefine squeeze_destination;
  undefine squeeze_source;
  undefine squeeze_target;
  undefine squeeze_share;
  undefine q3;
  for bank : bank_t do
    undefine buffers[bank].items;
    buffers[bank].length := 0;
  endfor;
  for message : message_t do
    undefine messages[message];
    messages[message].state := MESSAGE_IDLE;
  endfor;
  for request : request_t do
    undefine requests[request];
    requests[request].state := REQUEST_IDLE;
  endfor;
end;


-- Inputs of one cycle. A held arrival keeps its valid asserted, and the
-- model picks its ring and tag when it is accepted.

function message_free() : boolean;
begin
  return exists message : message_t do messages[message].state = MESSAGE_IDLE endexists;
end;

function request_free() : boolean;
begin
  return exists request : request_t do requests[request].state = REQUEST_IDLE endexists;
end;

-- The favoured ring only decides between two rings that both want the
-- release, the squeeze or the squeeze target. Elsewhere one value is tried.
function choice_matters() : boolean;
begin
  if !arrival_ready & isundefined(squeeze_target) then
    return true;
  endif;
  if isundefined(a1) &
     forall ring : ring_t do !isundefined(rings[ring].head) & rings[ring].count = 0 endforall then
    return true;
  endif;
  if isundefined(squeeze_ring) & isundefined(squeeze_target) &
     forall ring : ring_t do
       !isundefined(rings[ring].head) & rings[ring].head != rings[ring].tail
     endforall then
    return true;
  endif;
  return false;
end;

function first_ring(ring : ring_t) : boolean;
begin
  for other : ring_t do
    return other = ring;
  endfor;
  return false;
end;

ruleset favoured : ring_t do
  ruleset arrival_ring : ring_t; arrival_tag : tag_t do
    ruleset request_ring : ring_t; request_tag : tag_t do
      rule "arrival and request"
        (first_ring(favoured) | choice_matters()) &
        arrival_ready & message_free() & request_free()
      ==>
      begin
        clock(favoured);
        accept_request(request_ring, request_tag);
        accept_arrival(arrival_ring, arrival_tag);
        update_ready();
      endrule;
    endruleset;

    rule "arrival"
      (first_ring(favoured) | choice_matters()) &
      arrival_ready & message_free()
    ==>
    begin
      clock(favoured);
      accept_arrival(arrival_ring, arrival_tag);
      update_ready();
    endrule;
  endruleset;

  ruleset request_ring : ring_t; request_tag : tag_t do
    rule "arrival held and request"
      (first_ring(favoured) | choice_matters()) &
      !arrival_ready & message_free() & request_free()
    ==>
    begin
      clock(favoured);
      accept_request(request_ring, request_tag);
      hold_arrival(favoured);
      update_ready();
    endrule;

    rule "request"
      (first_ring(favoured) | choice_matters()) &
      !arrival_waiting & request_free()
    ==>
    begin
      clock(favoured);
      accept_request(request_ring, request_tag);
      update_ready();
    endrule;
  endruleset;

  rule "arrival held"
    (first_ring(favoured) | choice_matters()) &
    !arrival_ready & message_free()
  ==>
  begin
    clock(favoured);
    hold_arrival(favoured);
    update_ready();
  endrule;

  rule "idle"
    (first_ring(favoured) | choice_matters()) &
    !arrival_waiting
  ==>
  begin
    clock(favoured);
    update_ready();
  endrule;
endruleset;


-- Checks

function chain_holds(ring : ring_t; segment : segment_t) : boolean;
var
  position : segment_t;
begin
  if isundefined(rings[ring].head) then
    return false;
  endif;
  position := rings[ring].head;
  for index := 1 to SEGMENT_COUNT do
    if position = segment then
      return true;
    endif;
    if position = rings[ring].tail then
      return false;
    endif;
    position := segments[position].next;
  endfor;
  error "ownership: a chain does not end at its tail";
  return false;
end;

function check_state() : boolean;
var
  copies : array [message_t] of 0..SEGMENT_COUNT * SEGMENT_ENTRIES + 1 + 2 * BUFFER_DEPTH;
  held : array [ring_t] of 0..MESSAGE_COUNT;
  message : message_t;
  position : position_t;
  scan : position_t;
  age : sequence_t;
begin
  -- ownership
  for segment : segment_t do
    for ring : ring_t do
      if chain_holds(ring, segment) != (!segments[segment].free & segments[segment].owner = ring) then
        error "ownership: a segment is linked outside its owner's chain";
      endif;
    endfor;
  endfor;

  -- data
  for message : message_t do
    copies[message] := 0;
  endfor;
  for segment : segment_t do
    for offset := 0 to SEGMENT_ENTRIES-1 do
      if live(segment, offset) then
        message := entries[segment][offset].message;
        if !owns(messages[message].ring, segment) then
          error "data: an entry sits in a segment that its ring does not own";
        endif;
        if messages[message].state != MESSAGE_STORED |
           entries[segment][offset].tag != messages[message].tag then
          error "data: an entry does not hold the message it claims";
        endif;
        copies[message] := copies[message] + 1;
      endif;
    endfor;
  endfor;

  -- no loss and no double copy
  if !isundefined(a2.message) then
    copies[a2.message] := copies[a2.message] + 1;
  endif;
  for bank : bank_t do
    for index := 0 to BUFFER_DEPTH-1 do
      if index < buffers[bank].length then
        copies[buffers[bank].items[index].message] := copies[buffers[bank].items[index].message] + 1;
      endif;
    endfor;
  endfor;
  for ring : ring_t do
    held[ring] := 0;
  endfor;
  for message : message_t do
    switch messages[message].state
    case MESSAGE_IDLE, MESSAGE_APPENDING:
      if copies[message] != 0 then
        error "no loss: a message is held before it is appended or after it is returned";
      endif;
    else
      if copies[message] != 1 then
        error "no loss: an accepted message is lost or held twice";
      endif;
      held[messages[message].ring] := held[messages[message].ring] + 1;
    endswitch;
  endfor;

  for ring : ring_t do
    if rings[ring].count != held[ring] then
      error "count: the ring record does not match its messages";
    endif;

    -- order: nothing live before scan
    if !isundefined(rings[ring].head) then
      scan := rings[ring].scan;
      normalize(scan);
      position.segment := rings[ring].head;
      position.offset := 0;
      for index := 1 to SEGMENT_COUNT * SEGMENT_ENTRIES do
        if position.offset < SEGMENT_ENTRIES &
           !(position.segment = scan.segment & position.offset = scan.offset) then
          if live(position.segment, position.offset) then
            error "scan: a live entry lies before scan";
          endif;
          step(position);
        endif;
      endfor;
    endif;
  endfor;

  -- chains numbered consecutively up to the next number
  for ring : ring_t do
    if !isundefined(rings[ring].head) then
      position.segment := rings[ring].tail;
      if segments[position.segment].sequence != SEQUENCE_RANGE - 1 then
        error "sequence: the tail segment is not numbered just below the next number";
      endif;
      position.segment := rings[ring].head;
      for index := 1 to SEGMENT_COUNT do
        if position.segment != rings[ring].tail then
          if segments[segments[position.segment].next].sequence !=
             (segments[position.segment].sequence + 1) % SEQUENCE_RANGE then
            error "sequence: a ring's segments are not numbered consecutively";
          endif;
          position.segment := segments[position.segment].next;
        endif;
      endfor;
    endif;
  endfor;

  -- sequence numbers in use stay within half the range of the next one
  for segment : segment_t do
    if !segments[segment].free then
      age := (SEQUENCE_RANGE - segments[segment].sequence) % SEQUENCE_RANGE;
      if age = 0 | age >= SEQUENCE_HALF then
        error "sequence window: a linked segment is half the range behind its ring";
      endif;
    endif;
  endfor;
  for request : request_t do
    if requests[request].state = REQUEST_QUEUED | requests[request].state = REQUEST_FLIGHT then
      age := (SEQUENCE_RANGE - requests[request].bound.sequence) % SEQUENCE_RANGE;
      if age >= SEQUENCE_HALF then
        error "sequence window: a snapshot is half the range behind its ring";
      endif;
    endif;
  endfor;
  return true;
end;

invariant "ownership, data, no loss, scan and sequence window"
  check_state();

liveness "every message and request can drain and every segment can come back"
  forall message : message_t do messages[message].state = MESSAGE_IDLE endforall &
  forall request : request_t do requests[request].state = REQUEST_IDLE endforall &
  forall segment : segment_t do segments[segment].free endforall;
