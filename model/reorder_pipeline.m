-- Reorder pipeline model
--
-- One rule is one core clock cycle of the completion reorderer. Records are
-- numbered modulo POINTERS, twice the window of SEQUENCES sequence numbers,
-- so that the lap bit of the read pointer is there. Two cores take records in
-- any order of assignment and complete them in the order they took them. The
-- registers are those of the specification's pipeline: a transport register a
-- core, the intake register, the write buffer, two banks with their valid map
-- and its lap markers, the two read stages with the carried record, the
-- output buffer and the output register. The bypasses are the two that the
-- specification states: a head goes straight to the output register with no
-- read in flight, and is carried through the read stages with reads in flight.
--
-- The window is four sequence numbers and the write buffer has two entries
-- instead of four, the smallest sizes at which the buffer fills and a bank
-- holds records of two laps. The rotations of the intake and of the buffer
-- writes are free choices inside the classes that the specification orders.
-- The bank read returns the word in the cycle after the read, as the macro
-- does behind its input registers. Left out: the skid registers of the
-- ports, the tag and the status fields, and flush.

const
  CORES: 2;
  SEQUENCES: 4;
  POINTERS: 8;
  BUFFER: 2;
  OUTPUT: 3;
  CREDIT: 3;

type
  core_t: 0..CORES - 1;
  core_choice_t: 0..CORES;
  pointer_t: 0..POINTERS - 1;
  sequence_t: 0..SEQUENCES - 1;
  bank_t: 0..1;
  address_t: 0..SEQUENCES / 2 - 1;
  lap_t: 0..1;
  slot_t: 0..BUFFER - 1;
  slot_choice_t: 0..BUFFER;
  count_t: 0..POINTERS;

  fifo_t: record
    count: 0..2;
    item: array [0..1] of pointer_t;
  end;

  port_t: record
    valid: boolean;
    item: pointer_t;
  end;

  entry_t: record
    valid: boolean;
    item: pointer_t;
    marker: lap_t;
    skip: boolean;
  end;

  stage_t: record
    valid: boolean;
    carried: boolean;
    bank: bank_t;
    address: address_t;
    item: pointer_t;
  end;

var
  next_issue: pointer_t;
  next_release: pointer_t;
  core: array [core_t] of fifo_t;
  transport: array [core_t] of port_t;
  intake: port_t;
  buffer: array [slot_t] of entry_t;
  bank: array [bank_t] of array [address_t] of pointer_t;
  map: array [sequence_t] of lap_t;
  set_valid: boolean;
  set_index: sequence_t;
  set_marker: lap_t;
  read_pointer: pointer_t;
  read_first: boolean;
  stage1: stage_t;
  stage2: stage_t;
  output_count: 0..OUTPUT;
  output_buffer: array [0..OUTPUT - 1] of pointer_t;
  output_valid: boolean;
  output_item: pointer_t;

-- Helpers

function sequence_of(p: pointer_t): sequence_t;
begin
  return p % SEQUENCES;
end;

function lap_of(p: pointer_t): lap_t;
begin
  return p / SEQUENCES;
end;

function bank_of(p: pointer_t): bank_t;
begin
  return sequence_of(p) % 2;
end;

function address_of(p: pointer_t): address_t;
begin
  return sequence_of(p) / 2;
end;

function head_sequence(): sequence_t;
begin
  return sequence_of(read_pointer);
end;

function buffer_count(): 0..BUFFER;
var n: 0..BUFFER;
begin
  n := 0;
  for i: slot_t do
    if buffer[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function credit(): boolean;
begin
  return output_count + (output_valid ? 1 : 0) + (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0) <= CREDIT;
end;

function head_waiting(i: slot_t): boolean;
begin
  return buffer[i].valid & !buffer[i].skip & sequence_of(buffer[i].item) = head_sequence();
end;

function head_in_buffer(): boolean;
begin
  return exists i: slot_t do head_waiting(i) end;
end;

function head_in_intake(): boolean;
begin
  return intake.valid & sequence_of(intake.item) = head_sequence();
end;

function eligible(i: slot_t): boolean;
begin
  return buffer[i].valid
       & (buffer[i].skip | !read_first | bank_of(buffer[i].item) != bank_of(read_pointer));
end;

function any_eligible(): boolean;
begin
  return exists i: slot_t do eligible(i) end;
end;

function writes_now(write: slot_choice_t): boolean;
begin
  return write < BUFFER;
end;

function write_blocks_read(write: slot_choice_t): boolean;
begin
  return writes_now(write)
       & !buffer[write].skip
       & bank_of(buffer[write].item) = bank_of(read_pointer);
end;

function intake_open(write: slot_choice_t): boolean;
begin
  return buffer_count() + (intake.valid ? 1 : 0) - (writes_now(write) ? 1 : 0) <= BUFFER - 1;
end;

-- A core that the intake may take this cycle, in the specified order of classes
function is_head_port(c: core_t): boolean;
begin
  return transport[c].valid & sequence_of(transport[c].item) = head_sequence();
end;

function is_writable_port(c: core_t): boolean;
begin
  return transport[c].valid & bank_of(transport[c].item) != bank_of(read_pointer);
end;

function legal_pick(pick: core_choice_t; write: slot_choice_t): boolean;
var any_port: boolean;
    any_head: boolean;
    any_writable: boolean;
begin
  any_port := exists c: core_t do transport[c].valid end;
  any_head := exists c: core_t do is_head_port(c) end;
  any_writable := exists c: core_t do is_writable_port(c) end;
  if !any_port | !intake_open(write) then
    return pick = CORES;
  endif;
  if pick = CORES then
    return false;
  endif;
  if any_head then
    return is_head_port(pick);
  endif;
  if any_writable then
    return is_writable_port(pick);
  endif;
  return transport[pick].valid;
end;

function legal_write(write: slot_choice_t): boolean;
begin
  if !any_eligible() then
    return write = BUFFER;
  endif;
  return write < BUFFER & eligible(write);
end;

function outstanding(): count_t;
begin
  return (next_issue + POINTERS - next_release) % POINTERS;
end;

startstate
begin
  next_issue := 0;
  next_release := 0;
  for c: core_t do
    undefine core[c];
    core[c].count := 0;
    undefine transport[c];
    transport[c].valid := false;
  endfor;
  undefine intake;
  intake.valid := false;
  for i: slot_t do
    undefine buffer[i];
    buffer[i].valid := false;
  endfor;
  undefine bank;
  -- The map starts with the marker of the lap before the first
  for s: sequence_t do
    map[s] := 1;
  endfor;
  set_valid := false;
  undefine set_index;
  undefine set_marker;
  read_pointer := 0;
  read_first := true;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  output_count := 0;
  undefine output_buffer;
  output_valid := false;
  undefine output_item;
end;

ruleset give: core_choice_t; complete: core_choice_t; pick: core_choice_t;
        write: slot_choice_t; ready: boolean do
  rule "clock"
    (give = CORES | (outstanding() < SEQUENCES & core[give].count < 2))
    & (complete = CORES | (core[complete].count > 0 & !transport[complete].valid))
    & legal_write(write)
    & legal_pick(pick, write)
  ==>
  var read_now: boolean;
      bypass: boolean;
      buffer_bypass: boolean;
      carry: boolean;
      stages_busy: boolean;
      has_credit: boolean;
      incoming: boolean;
      incoming_item: pointer_t;
      take: boolean;
      pass_through: boolean;
      output_pop: boolean;
      free_slot: slot_t;
      marker: lap_t;
      blocks: boolean;
      carried_item: pointer_t;
      next_stage1: stage_t;
      next_stage2: stage_t;
      next_pointer: pointer_t;
  begin
    -- The intake record goes to the lowest slot free before this cycle's write
    free_slot := 0;
    for i := BUFFER - 1 to 0 by -1 do
      if !buffer[i].valid then
        free_slot := i;
      endif;
    endfor;
    if intake.valid & buffer_count() = BUFFER then
      error "intake with the write buffer full";
    endif;

    has_credit := credit();
    stages_busy := stage1.valid | stage2.valid;
    blocks := write_blocks_read(write);

    -- Head read and the two head paths
    read_now := map[head_sequence()] = lap_of(read_pointer) & has_credit & !blocks;
    bypass := head_in_intake() & !stages_busy & has_credit;
    buffer_bypass := head_in_buffer() & !stages_busy & has_credit;
    carry := (head_in_intake() | head_in_buffer()) & stages_busy & has_credit;
    if read_now & (bypass | buffer_bypass | carry) then
      error "a head read meets a head that waits unwritten";
    endif;
    if bypass & buffer_bypass then
      error "the head waits in the intake register and in the buffer";
    endif;
    undefine carried_item;
    if head_in_intake() then
      carried_item := intake.item;
    else
      for i: slot_t do
        if head_waiting(i) then
          carried_item := buffer[i].item;
        endif;
      endfor;
    endif;

    -- Output buffer and register, with the record leaving on cpl_ready
    if output_valid & ready then
      if output_item != next_release then
        error "a record leaves out of order";
      endif;
      next_release := (next_release + 1) % POINTERS;
    endif;
    incoming := stage2.valid | bypass | buffer_bypass;
    undefine incoming_item;
    if stage2.valid then
      incoming_item := stage2.item;
    elsif bypass | buffer_bypass then
      incoming_item := carried_item;
    endif;
    take := !output_valid | ready;
    pass_through := take & output_count = 0 & incoming;
    output_pop := take & output_count != 0;
    if take then
      output_valid := output_pop | pass_through;
      if output_pop then
        output_item := output_buffer[0];
      elsif pass_through then
        output_item := incoming_item;
      else
        undefine output_item;
      endif;
    endif;
    if output_pop then
      for k := 0 to OUTPUT - 2 do
        if k + 1 < output_count then
          output_buffer[k] := output_buffer[k + 1];
        else
          undefine output_buffer[k];
        endif;
      endfor;
      undefine output_buffer[OUTPUT - 1];
      output_count := output_count - 1;
    endif;
    if incoming & !pass_through then
      if output_count = OUTPUT then
        error "output buffer overflow";
      endif;
      output_buffer[output_count] := incoming_item;
      output_count := output_count + 1;
    endif;

    -- Read stages; a bank read takes the word in the cycle after the read
    next_stage2 := stage1;
    if stage1.valid & !stage1.carried then
      if isundefined(bank[stage1.bank][stage1.address]) then
        error "the head read finds no record";
      endif;
      if bank[stage1.bank][stage1.address] != stage1.item then
        error "the head read finds a record of another lap";
      endif;
      undefine bank[stage1.bank][stage1.address];
    endif;
    undefine next_stage1;
    next_stage1.valid := read_now | carry;
    if read_now then
      next_stage1.carried := false;
      next_stage1.bank := bank_of(read_pointer);
      next_stage1.address := address_of(read_pointer);
      next_stage1.item := read_pointer;
    elsif carry then
      next_stage1.carried := true;
      next_stage1.item := carried_item;
    endif;
    if read_now | bypass | buffer_bypass | carry then
      if (read_now | carry) = false & carried_item != read_pointer then
        error "the bypassed head is not the record of the read pointer";
      endif;
      if carry & carried_item != read_pointer then
        error "the carried head is not the record of the read pointer";
      endif;
      next_pointer := (read_pointer + 1) % POINTERS;
    else
      next_pointer := read_pointer;
    endif;
    read_first := read_now | blocks | carry;

    -- Set the valid map bit of the write one cycle late
    if set_valid then
      map[set_index] := set_marker;
    endif;
    set_valid := writes_now(write);
    if writes_now(write) then
      set_index := sequence_of(buffer[write].item);
      set_marker := buffer[write].marker;
      if !buffer[write].skip then
        bank[bank_of(buffer[write].item)][address_of(buffer[write].item)] := buffer[write].item;
      endif;
    else
      undefine set_index;
      undefine set_marker;
    endif;

    -- Mark a head that left the buffer past the banks
    for i: slot_t do
      if (buffer_bypass | carry) & head_waiting(i) then
        buffer[i].skip := true;
      endif;
    endfor;
    if writes_now(write) then
      undefine buffer[write];
      buffer[write].valid := false;
    endif;

    -- Put the intake record into the lowest free slot
    if intake.valid then
      marker := (sequence_of(intake.item) < head_sequence()) ? 1 - lap_of(read_pointer) : lap_of(read_pointer);
      if marker != lap_of(intake.item) then
        error "lap marker differs from the record's lap";
      endif;
      buffer[free_slot].valid := true;
      buffer[free_slot].item := intake.item;
      buffer[free_slot].marker := marker;
      buffer[free_slot].skip := bypass | (carry & head_in_intake());
    endif;

    -- Take a completion into the intake register
    if pick != CORES then
      intake.valid := true;
      intake.item := transport[pick].item;
      undefine transport[pick];
      transport[pick].valid := false;
    else
      undefine intake;
      intake.valid := false;
    endif;

    -- A core completes its oldest record into its transport register
    if complete != CORES then
      transport[complete].valid := true;
      transport[complete].item := core[complete].item[0];
      if core[complete].count = 2 then
        core[complete].item[0] := core[complete].item[1];
      else
        undefine core[complete].item[0];
      endif;
      undefine core[complete].item[1];
      core[complete].count := core[complete].count - 1;
    endif;

    -- Give the next record to a core
    if give != CORES then
      core[give].item[core[give].count] := next_issue;
      core[give].count := core[give].count + 1;
      next_issue := (next_issue + 1) % POINTERS;
    endif;

    read_pointer := next_pointer;
    stage1 := next_stage1;
    stage2 := next_stage2;
    if !stage1.valid then
      undefine stage1;
      stage1.valid := false;
    endif;
    if !stage2.valid then
      undefine stage2;
      stage2.valid := false;
    endif;
  end;
end;

invariant "no more records outstanding than the window"
  outstanding() <= SEQUENCES;

liveness "every record leaves"
  outstanding() = 0;

cover "a head carried through the read stages"
  stage1.valid & stage1.carried;

cover "a carried head behind a head read"
  stage1.valid & stage1.carried & stage2.valid & !stage2.carried;

cover "a head read behind a carried head"
  stage1.valid & !stage1.carried & stage2.valid & stage2.carried;

cover "a bypassed head kept in the buffer for its write turn"
  exists i: slot_t do buffer[i].valid & buffer[i].skip end;

cover "the write buffer full"
  buffer_count() = BUFFER;

cover "the output buffer full"
  output_count = OUTPUT;

cover "a record of the second lap in the banks"
  exists b: bank_t do exists a: address_t do
    !isundefined(bank[b][a]) & bank[b][a] >= SEQUENCES end end;
