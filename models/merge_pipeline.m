-- Merge and record pipeline, cycle by cycle

const
  LABEL_COUNT: 4;
  -- runs and entries per check, enough to pair a FRESH with a JOIN
  RUN_COUNT: 4;
  ENTRY_COUNT: 5;
  OP_QUEUE_DEPTH: 2;
  RECORD_QUEUE_DEPTH: 2;
  EXPIRY_FRAMES: 3;

type
  label_t: 0..LABEL_COUNT - 1;
  pair_t: 0..LABEL_COUNT / 2 - 1;
  copy_t: 0..1;
  age_t: 0..EXPIRY_FRAMES;
  seen_t: 0..1;
  count_t: 0..RUN_COUNT;

  label_state_t: enum { FREE, RESERVED, ROOT, CHILD };

  -- Ages stand for frame numbers, counted back from the current frame and
  -- saturating at the expiry, in the label table, the parent table and the
  -- pipeline registers alike.
  label_entry_t: record
    state: label_state_t;
    root: label_t;
    last_age: age_t;
    flagged: boolean;
    buffered: boolean;
  end;

  entry_t: record
    has_run: boolean;
    fresh: boolean;
    label: label_t;
    has_eq: boolean;
    eq_label: label_t;
  end;

  merge_stage_t: record
    valid: boolean;
    entry: entry_t;
    first_root: label_t;
    second_root: label_t;
  end;

  operation_kind_t: enum { FRESH, ADD, JOIN, OUTPUT };

  -- expected is the record that the operation must write, or for OUTPUT
  -- read, worked out when the merge unit issues it. It is for the checks.
  operation_t: record
    kind: operation_kind_t;
    has_run: boolean;
    root: label_t;
    dead: label_t;
    expected: count_t;
  end;

  value_t: record
    count: count_t;
    fired: boolean;
  end;

  read_t: record
    known: boolean;
    value: value_t;
  end;

  write_t: record
    valid: boolean;
    address: label_t;
    value: value_t;
  end;

  record_stage_t: record
    valid: boolean;
    operation: operation_t;
    dead_read: boolean;
    data: read_t;
    has_fresh: boolean;
    fresh: operation_t;
  end;

  sweep_read_t: record
    label: label_t;
    known: boolean;
    link_age: age_t;
    ignored: boolean;
  end;

var
  -- label table, flip-flops
  labels: array [label_t] of label_entry_t;

  -- parent table SRAM, link frame of each child
  parents: array [label_t] of age_t;

  -- op queue and merge unit
  op_queue: array [0..OP_QUEUE_DEPTH - 1] of entry_t;
  op_count: 0..OP_QUEUE_DEPTH;
  merge: merge_stage_t;

  -- record queue and record unit
  record_queue: array [0..RECORD_QUEUE_DEPTH - 1] of operation_t;
  record_count: 0..RECORD_QUEUE_DEPTH;
  join_pending: boolean;
  join_operation: operation_t;
  read_stage: record_stage_t;
  combine_stage: record_stage_t;
  join_survivor: value_t;
  last_write: write_t;
  previous_write: write_t;

  -- record SRAM
  records: array [label_t] of value_t;

  -- output request
  request_valid: boolean;
  request_accepted: boolean;
  request_label: label_t;

  -- sweep
  sweep_pair: pair_t;
  sweep_sampled: array [copy_t] of sweep_read_t;
  sweep_registered: array [copy_t] of sweep_read_t;

  -- Reference for the checks only. expected holds each live record as the
  -- operations leave the merge unit, seen_age the frame in which the labeler
  -- last stored a label (0 current, 1 previous, undefined before).
  expected: array [label_t] of count_t;
  seen_age: array [label_t] of seen_t;
  runs_made: 0..RUN_COUNT;
  entries_made: 0..ENTRY_COUNT;

-- names

-- The labeler names a label as stored in the current frame, or the root
-- that the label table gives for a label stored in the previous one. It
-- reads the table as it stands at the start of the cycle and does not see
-- the merge unit's write of the same cycle.
function nameable(x: label_t): boolean;
begin
  if !isundefined(seen_age[x]) & seen_age[x] = 0 then
    return true;
  endif;
  return exists y: label_t do
    !isundefined(seen_age[y]) & labels[y].state != FREE & labels[y].root = x
  endexists;
end;

function buffered_label_exists(): boolean;
begin
  return exists x: label_t do labels[x].state = RESERVED & labels[x].buffered endexists;
end;

-- references

function entry_names(entry: entry_t; x: label_t): boolean;
begin
  return entry.label = x | (entry.has_eq & entry.eq_label = x);
end;

function operation_names(operation: operation_t; x: label_t): boolean;
begin
  return operation.root = x | (operation.kind = JOIN & operation.dead = x);
end;

function stage_names(stage: record_stage_t; x: label_t): boolean;
begin
  return stage.valid & (operation_names(stage.operation, x) | (stage.has_fresh & stage.fresh.root = x));
end;

function label_named(x: label_t): boolean;
begin
  for y: label_t do
    if !isundefined(seen_age[y]) & (y = x | (labels[y].state = CHILD & labels[y].root = x)) then
      return true;
    endif;
  endfor;
  for i: 0..OP_QUEUE_DEPTH - 1 do
    if i < op_count & entry_names(op_queue[i], x) then
      return true;
    endif;
  endfor;
  if merge.valid & (entry_names(merge.entry, x) | merge.first_root = x | merge.second_root = x) then
    return true;
  endif;
  for i: 0..RECORD_QUEUE_DEPTH - 1 do
    if i < record_count & operation_names(record_queue[i], x) then
      return true;
    endif;
  endfor;
  if join_pending & operation_names(join_operation, x) then
    return true;
  endif;
  return stage_names(read_stage, x) | stage_names(combine_stage, x);
end;

function quiet(): boolean;
begin
  return op_count = 0 & !merge.valid & record_count = 0 & !join_pending
         & !read_stage.valid & !combine_stage.valid & !request_valid;
end;

-- record unit

-- Of the two writes that follow a read's edge, the one on the same edge
-- makes the read undefined and the next comes too late, so both are taken
-- from the write registers, newer first.
function forward(data: read_t; address: label_t): value_t;
begin
  if last_write.valid & last_write.address = address then
    return last_write.value;
  endif;
  if previous_write.valid & previous_write.address = address then
    return previous_write.value;
  endif;
  assert data.known "a read of a word written on the same edge is used";
  return data.value;
end;

function read_record(address: label_t; write: write_t): read_t;
var
  data: read_t;
begin
  data.known := !(write.valid & write.address = address);
  if data.known then
    data.value := records[address];
  else
    undefine data.value;
  endif;
  return data;
end;

procedure remove_operation(index: 0..RECORD_QUEUE_DEPTH - 1);
begin
  for i: 0..RECORD_QUEUE_DEPTH - 2 do
    if i >= index then
      record_queue[i] := record_queue[i + 1];
    endif;
  endfor;
  undefine record_queue[RECORD_QUEUE_DEPTH - 1];
  record_count := record_count - 1;
end;

function combine_writes(): boolean;
begin
  return combine_stage.valid
         & (combine_stage.has_fresh
            | combine_stage.operation.kind = FRESH
            | combine_stage.operation.kind = ADD
            | (combine_stage.operation.kind = JOIN & combine_stage.dead_read));
end;

procedure free_label(x: label_t);
begin
  assert !label_named(x) "a label is freed while a word, entry or operation names it";
  if labels[x].state = ROOT then
    assert records[x].count = expected[x] "an expired record differs from its runs";
    assert labels[x].flagged = records[x].fired "the label table flag differs from the record";
    undefine records[x];
    undefine expected[x];
  endif;
  undefine labels[x];
  labels[x].state := FREE;
end;

-- reset

startstate "reset"
begin
  undefine labels;
  for x: label_t do
    labels[x].state := FREE;
  endfor;
  undefine parents;

  undefine op_queue;
  op_count := 0;
  undefine merge;
  merge.valid := false;

  undefine record_queue;
  record_count := 0;
  join_pending := false;
  undefine join_operation;
  undefine read_stage;
  read_stage.valid := false;
  undefine combine_stage;
  combine_stage.valid := false;
  undefine join_survivor;
  undefine last_write;
  last_write.valid := false;
  undefine previous_write;
  previous_write.valid := false;
  undefine records;

  request_valid := false;
  request_accepted := false;
  undefine request_label;

  sweep_pair := 0;
  undefine sweep_sampled;
  undefine sweep_registered;
  for k: copy_t do
    sweep_sampled[k].ignored := true;
    sweep_registered[k].ignored := true;
  endfor;

  undefine expected;
  undefine seen_age;
  runs_made := 0;
  entries_made := 0;
endstartstate;

-- one clock cycle

-- action is the labeler's input: 0 nothing, 1 a fresh run, 2 a run, 3 an
-- equivalence alone. second is LABEL_COUNT when a run has no equivalence.
procedure clock(action: 0..3; first: label_t; second: 0..LABEL_COUNT; fire: boolean; marker: boolean);
var
  table: array [label_t] of label_entry_t;
  entry: entry_t;
  operation: operation_t;
  pushed: boolean;
  pushed_operation: operation_t;
  merge_done: boolean;
  killed: boolean;
  dead: label_t;
  survivor: label_t;
  parent_write: boolean;
  write: write_t;
  input: value_t;
  dead_value: value_t;
  value: value_t;
  flag: boolean;
  flag_label: label_t;
  done: boolean;
  done_label: label_t;
  next_read: record_stage_t;
  taken: boolean;
  judged: sweep_read_t;
  frees: array [copy_t] of boolean;
  free_labels: array [copy_t] of label_t;
  request_busy: boolean;
  request_new: boolean;
  pick: 0..RECORD_QUEUE_DEPTH;
  label: label_t;
begin
  table := labels;
  request_busy := request_valid;

  -- M2
  pushed := false;
  killed := false;
  parent_write := false;
  merge_done := !merge.valid;
  cover "the merge unit stalls on a full record queue" merge.valid & record_count = RECORD_QUEUE_DEPTH;
  if merge.valid & record_count < RECORD_QUEUE_DEPTH then
    merge_done := true;
    entry := merge.entry;
    undefine operation;
    operation.has_run := entry.has_run;

    if entry.fresh then
      assert table[entry.label].state = RESERVED & !table[entry.label].buffered "a fresh entry names a label that the labeler did not take";
      labels[entry.label].state := ROOT;
      labels[entry.label].last_age := 0;
      undefine labels[entry.label].buffered;
      operation.kind := FRESH;
      operation.root := entry.label;
      operation.expected := 1;
      expected[entry.label] := 1;
      pushed := true;
    else
      assert table[merge.first_root].state = ROOT & table[merge.second_root].state = ROOT "the merge unit works on a label that is not a root";
      assert table[entry.label].root = merge.first_root "M1 gave a root that the label table has since changed";
      assert !entry.has_eq | table[entry.eq_label].root = merge.second_root "M1 gave a root that the label table has since changed";

      if merge.first_root != merge.second_root then
        -- link the larger root under the smaller
        if merge.first_root < merge.second_root then
          survivor := merge.first_root;
          dead := merge.second_root;
        else
          survivor := merge.second_root;
          dead := merge.first_root;
        endif;
        killed := true;
        cover "a link moves the children of the dead root" exists y: label_t do table[y].state = CHILD & table[y].root = dead endexists;
        for y: label_t do
          if table[y].state = CHILD & table[y].root = dead then
            labels[y].root := survivor;
          endif;
        endfor;
        labels[survivor].flagged := table[survivor].flagged | table[dead].flagged;
        labels[survivor].last_age := 0;
        undefine labels[dead];
        labels[dead].state := CHILD;
        labels[dead].root := survivor;
        parent_write := true;

        operation.kind := JOIN;
        operation.root := survivor;
        operation.dead := dead;
        operation.expected := expected[survivor] + expected[dead];
        if entry.has_run then
          operation.expected := operation.expected + 1;
        endif;
        expected[survivor] := operation.expected;
        undefine expected[dead];
        pushed := true;
      elsif entry.has_run then
        labels[merge.first_root].last_age := 0;
        operation.kind := ADD;
        operation.root := merge.first_root;
        operation.expected := expected[merge.first_root] + 1;
        expected[merge.first_root] := operation.expected;
        pushed := true;
      endif;
    endif;
    pushed_operation := operation;
  endif;

  -- M1, corrected for the root that M2 kills in this cycle
  if merge_done then
    undefine merge;
    merge.valid := false;
    if op_count > 0 then
      merge.valid := true;
      merge.entry := op_queue[0];
      if merge.entry.fresh then
        merge.first_root := merge.entry.label;
        merge.second_root := merge.entry.label;
      else
        merge.first_root := table[merge.entry.label].root;
        if killed & merge.first_root = dead then
          merge.first_root := survivor;
        endif;
        merge.second_root := merge.first_root;
        if merge.entry.has_eq then
          merge.second_root := table[merge.entry.eq_label].root;
          if killed & merge.second_root = dead then
            merge.second_root := survivor;
          endif;
        endif;
        cover "M1 corrects a root that M2 kills in the same cycle"
          killed & (table[merge.entry.label].root = dead
                    | (merge.entry.has_eq & table[merge.entry.eq_label].root = dead));
      endif;
      for i: 0..OP_QUEUE_DEPTH - 2 do
        op_queue[i] := op_queue[i + 1];
      endfor;
      undefine op_queue[OP_QUEUE_DEPTH - 1];
      op_count := op_count - 1;
    endif;
  endif;

  -- R3
  undefine write;
  write.valid := false;
  flag := false;
  done := false;
  if combine_stage.valid then
    operation := combine_stage.operation;
    switch operation.kind
    case FRESH:
      value.count := 1;
      value.fired := fire;
      flag := fire;
      write.valid := true;
    case ADD:
      input := forward(combine_stage.data, operation.root);
      value.count := input.count + 1;
      value.fired := input.fired | fire;
      flag := fire & !input.fired;
      write.valid := true;
    case JOIN:
      -- The survivor is forwarded in the cycle in which the JOIN writes
      -- nothing. One cycle later the write on its read edge has already left
      -- the two write registers.
      if !combine_stage.dead_read then
        join_survivor := forward(combine_stage.data, operation.root);
      else
        dead_value := forward(combine_stage.data, operation.dead);
        input := join_survivor;
        undefine join_survivor;
        value.count := input.count + dead_value.count;
        if operation.has_run then
          value.count := value.count + 1;
        endif;
        value.fired := input.fired | dead_value.fired | fire;
        flag := fire & !(input.fired | dead_value.fired);
        write.valid := true;
      endif;
    case OUTPUT:
      input := forward(combine_stage.data, operation.root);
      assert input.fired "a record that never fired is sent";
      assert input.count = operation.expected "a sent record differs from its runs";
      cover "a record is sent" true;
      done := true;
      done_label := operation.root;
    endswitch;

    if combine_stage.has_fresh then
      assert !write.valid "two record writes in one cycle";
      operation := combine_stage.fresh;
      value.count := 1;
      value.fired := fire;
      flag := fire;
      write.valid := true;
      cover "a FRESH is written beside a JOIN" true;
    endif;

    if write.valid then
      assert value.count = operation.expected "a record write differs from the operations before it";
      write.address := operation.root;
      write.value := value;
      flag_label := operation.root;
    endif;
  endif;

  -- R1
  undefine next_read;
  next_read.valid := false;
  next_read.has_fresh := false;
  taken := false;
  if join_pending then
    next_read.valid := true;
    next_read.operation := join_operation;
    next_read.dead_read := true;
    next_read.data := read_record(join_operation.dead, write);
    join_pending := false;
    undefine join_operation;
  elsif request_valid & !request_accepted then
    next_read.valid := true;
    next_read.operation.kind := OUTPUT;
    next_read.operation.has_run := false;
    next_read.operation.root := request_label;
    next_read.operation.expected := expected[request_label];
    next_read.dead_read := false;
    next_read.data := read_record(request_label, write);
    request_accepted := true;
  elsif record_count > 0 then
    next_read.valid := true;
    next_read.operation := record_queue[0];
    next_read.dead_read := false;
    taken := true;
    if record_queue[0].kind != FRESH then
      next_read.data := read_record(record_queue[0].root, write);
    endif;
    if record_queue[0].kind = JOIN then
      join_pending := true;
      join_operation := record_queue[0];
    endif;
  endif;

  -- record queue
  if taken then
    pick := 0;
    if next_read.operation.kind = JOIN then
      for i: 1..RECORD_QUEUE_DEPTH - 1 do
        if pick = 0 & i <= 3 & i < record_count & record_queue[i].kind = FRESH then
          pick := i;
        endif;
      endfor;
    endif;
    if pick != 0 then
      next_read.has_fresh := true;
      next_read.fresh := record_queue[pick];
      for i: 0..RECORD_QUEUE_DEPTH - 1 do
        if i < pick then
          assert !operation_names(record_queue[i], record_queue[pick].root) "a FRESH passes an operation that names its label";
        endif;
      endfor;
      remove_operation(pick);
    endif;
    remove_operation(0);
  endif;
  if pushed then
    record_queue[record_count] := pushed_operation;
    record_count := record_count + 1;
  endif;

  -- record SRAM write and pipeline registers
  if write.valid then
    records[write.address] := write.value;
  endif;
  previous_write := last_write;
  last_write := write;
  combine_stage := read_stage;
  read_stage := next_read;

  -- The flag goes to the current root of the written label, or to the
  -- survivor when M2 kills that root in this cycle. Otherwise the link ORs
  -- the two flags before the flag arrives and the flag is lost.
  if flag then
    label := table[flag_label].root;
    if killed & label = dead then
      label := survivor;
    endif;
    cover "a flag names a root that a link has killed" table[flag_label].state = CHILD;
    cover "a flag meets the link that kills its root" killed & table[flag_label].root = dead;
    labels[label].flagged := true;
  endif;

  -- out_done
  if done then
    assert request_valid & request_accepted & request_label = done_label "out_done without a request";
    request_valid := false;
    request_accepted := false;
    undefine request_label;
  endif;

  -- sweep judgement
  request_new := false;
  for k: copy_t do
    frees[k] := false;
    judged := sweep_registered[k];
    if !judged.ignored & parent_write & dead = judged.label then
      judged.ignored := true;
    endif;
    cover "a sweep read is ignored for a parent write" !sweep_registered[k].ignored & judged.ignored;
    if !judged.ignored then
      label := judged.label;
      free_labels[k] := label;
      if table[label].state = CHILD then
        frees[k] := judged.link_age = EXPIRY_FRAMES;
      elsif table[label].state = ROOT & table[label].last_age = EXPIRY_FRAMES then
        if !table[label].flagged then
          frees[k] := true;
        elsif !request_busy & !request_new then
          request_new := true;
          request_label := label;
        endif;
      endif;
    endif;
  endfor;

  -- sweep reads
  for k: copy_t do
    sweep_registered[k] := sweep_sampled[k];
    if !sweep_registered[k].ignored & parent_write & dead = sweep_registered[k].label then
      sweep_registered[k].ignored := true;
    endif;
    label := 2 * sweep_pair + k;
    undefine sweep_sampled[k];
    sweep_sampled[k].label := label;
    sweep_sampled[k].known := !(parent_write & dead = label);
    sweep_sampled[k].ignored := !sweep_sampled[k].known;
    if sweep_sampled[k].known & !isundefined(parents[label]) then
      sweep_sampled[k].link_age := parents[label];
    endif;
  endfor;
  sweep_pair := (sweep_pair + 1) % (LABEL_COUNT / 2);

  -- parent table write
  if parent_write then
    parents[dead] := 0;
  endif;

  -- labeler
  if action >= 1 then
    undefine entry;
    entry.has_eq := false;
    if action = 1 then
      for x: label_t do
        if isundefined(entry.label) & table[x].state = RESERVED & table[x].buffered then
          entry.label := x;
        endif;
      endfor;
      labels[entry.label].buffered := false;
      entry.has_run := true;
      entry.fresh := true;
    else
      entry.has_run := action = 2;
      entry.fresh := false;
      entry.label := first;
      assert table[entry.label].state != FREE "the labeler names a free label";
      if second < LABEL_COUNT then
        entry.has_eq := true;
        entry.eq_label := second;
        assert table[entry.eq_label].state != FREE "the labeler names a free label";
      endif;
    endif;
    if entry.has_run then
      runs_made := runs_made + 1;
      seen_age[entry.label] := 0;
    endif;
    op_queue[op_count] := entry;
    op_count := op_count + 1;
    entries_made := entries_made + 1;
  endif;

  -- frees from the sweep and out_done
  for k: copy_t do
    if frees[k] then
      free_label(free_labels[k]);
    endif;
  endfor;
  if done then
    assert table[done_label].state = ROOT & table[done_label].flagged "out_done names a label that is not a flagged root";
    free_label(done_label);
  endif;
  if request_new then
    request_valid := true;
    request_accepted := false;
  endif;

  -- prefetch
  if !exists x: label_t do table[x].state = RESERVED & table[x].buffered endexists then
    undefine label;
    for x: label_t do
      if isundefined(label) & table[x].state = FREE then
        label := x;
      endif;
    endfor;
    if !isundefined(label) then
      cover "a freed label is reserved again" exists y: label_t do y > label & table[y].state != FREE endexists;
      undefine labels[label];
      labels[label].state := RESERVED;
      labels[label].root := label;
      labels[label].flagged := false;
      labels[label].buffered := true;
    endif;
  endif;

  -- A frame marker is taken only while the pipeline is empty. Entries that
  -- wait across a marker are left to the message model.
  if marker then
    for x: label_t do
      if labels[x].state = ROOT & labels[x].last_age < EXPIRY_FRAMES then
        labels[x].last_age := labels[x].last_age + 1;
      endif;
      if !isundefined(parents[x]) & parents[x] < EXPIRY_FRAMES then
        parents[x] := parents[x] + 1;
      endif;
      if !isundefined(seen_age[x]) then
        if seen_age[x] = 0 then
          seen_age[x] := 1;
        else
          undefine seen_age[x];
        endif;
      endif;
    endfor;
    for k: copy_t do
      if !isundefined(sweep_sampled[k].link_age) & sweep_sampled[k].link_age < EXPIRY_FRAMES then
        sweep_sampled[k].link_age := sweep_sampled[k].link_age + 1;
      endif;
      if !isundefined(sweep_registered[k].link_age) & sweep_registered[k].link_age < EXPIRY_FRAMES then
        sweep_registered[k].link_age := sweep_registered[k].link_age + 1;
      endif;
    endfor;
  endif;
end;

function clock_allowed(fire: boolean; marker: boolean): boolean;
begin
  return (!fire | combine_writes()) & (!marker | quiet());
end;

function entry_allowed(): boolean;
begin
  return op_count < OP_QUEUE_DEPTH & entries_made < ENTRY_COUNT;
end;

ruleset fire: boolean; marker: boolean do
  rule "clock, labeler idle"
    clock_allowed(fire, marker)
  ==>
  begin
    clock(0, 0, 0, fire, marker);
  endrule;

  rule "clock, fresh run"
    clock_allowed(fire, marker)
    & entry_allowed() & runs_made < RUN_COUNT & buffered_label_exists()
  ==>
  begin
    clock(1, 0, 0, fire, marker);
  endrule;

  ruleset first: label_t; second: 0..LABEL_COUNT do
    rule "clock, run"
      clock_allowed(fire, marker)
      & entry_allowed() & runs_made < RUN_COUNT
      & nameable(first) & (second = LABEL_COUNT | (first < second & nameable(second)))
    ==>
    begin
      clock(2, first, second, fire, marker);
    endrule;
  endruleset;

  ruleset first: label_t; second: label_t do
    rule "clock, equivalence alone"
      clock_allowed(fire, marker)
      & entry_allowed() & first < second & nameable(first) & nameable(second)
    ==>
    begin
      clock(3, first, second, fire, marker);
    endrule;
  endruleset;
endruleset;

-- properties

invariant "every root's record matches its operations once the pipeline is empty"
  quiet()
  -> forall x: label_t do
       labels[x].state = ROOT -> (records[x].count = expected[x] & records[x].fired = labels[x].flagged)
     endforall;

liveness "the pipeline can always drain and every label return to the free map"
  quiet()
  & forall x: label_t do
      labels[x].state = FREE | (labels[x].state = RESERVED & labels[x].buffered)
    endforall;
