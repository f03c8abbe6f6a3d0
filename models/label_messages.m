-- Messages between labeler, merge unit and record unit

const
  LABEL_COUNT: 4;
  -- runs per check, the fewest that build a chain of two root links
  RUN_COUNT: 6;
  COLUMN_COUNT: 2;
  OP_QUEUE_DEPTH: 2;
  RECORD_QUEUE_DEPTH: 2;
  PREFETCH_DEPTH: 1;
  EXPIRY_FRAMES: 3;

type
  label_t: 0..LABEL_COUNT - 1;
  run_t: 0..RUN_COUNT - 1;
  slot_t: 0..1;
  column_t: 0..COLUMN_COUNT - 1;
  age_t: 0..EXPIRY_FRAMES;
  lag_t: 0..1;

  label_state_t: enum { FREE, RESERVED, ROOT, CHILD };

  -- The ages stand for the last frame of a root and the link frame of a
  -- child. They count frames back from the current one and saturate at the
  -- expiry, so the model never sees the frame numbers wrap.
  label_entry_t: record
    state: label_state_t;
    root: label_t;
    last_age: age_t;
    link_age: age_t;
    flagged: boolean;
    buffered: boolean;
  end;

  word_t: record
    has_run: boolean;
    label: label_t;
    run: run_t;
  end;

  entry_t: record
    has_run: boolean;
    fresh: boolean;
    label: label_t;
    has_eq: boolean;
    eq_label: label_t;
    lag: lag_t;
    run: run_t;
  end;

  operation_kind_t: enum { FRESH, ADD, JOIN };

  operation_t: record
    kind: operation_kind_t;
    has_run: boolean;
    root: label_t;
    dead: label_t;
    lag: lag_t;
    run: run_t;
  end;

  record_t: record
    live: boolean;
    fired: boolean;
    runs: array [run_t] of boolean;
  end;

  name_list_t: record
    count: 0..3;
    labels: array [0..2] of label_t;
  end;

var
  -- labeler and frame store
  store: array [slot_t] of array [column_t] of word_t;
  slot_valid: array [slot_t] of boolean;
  slot: slot_t;
  column: 0..COLUMN_COUNT;

  -- label table
  labels: array [label_t] of label_entry_t;

  -- queues and output request
  op_queue: array [0..OP_QUEUE_DEPTH - 1] of entry_t;
  op_count: 0..OP_QUEUE_DEPTH;
  record_queue: array [0..RECORD_QUEUE_DEPTH - 1] of operation_t;
  record_count: 0..RECORD_QUEUE_DEPTH;
  request_valid: boolean;
  request_label: label_t;

  -- record SRAM
  records: array [label_t] of record_t;

  -- Reference clustering, for the checks only. Every run gets an id, and a
  -- cluster is tagged with the id of one of its runs. owner is the tag of a
  -- label's cluster and is undefined once that cluster has ended.
  runs_made: 0..RUN_COUNT;
  run_used: array [run_t] of boolean;
  run_tag: array [run_t] of run_t;
  owner: array [label_t] of run_t;

-- queues

procedure push_entry(entry: entry_t);
begin
  op_queue[op_count] := entry;
  op_count := op_count + 1;
end;

procedure pop_entry();
begin
  for i: 0..OP_QUEUE_DEPTH - 2 do
    op_queue[i] := op_queue[i + 1];
  endfor;
  undefine op_queue[OP_QUEUE_DEPTH - 1];
  op_count := op_count - 1;
end;

procedure push_operation(operation: operation_t);
begin
  record_queue[record_count] := operation;
  record_count := record_count + 1;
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

function quiet(): boolean;
begin
  return op_count = 0 & record_count = 0 & !request_valid;
end;

-- references to a label

function entry_names(entry: entry_t; x: label_t): boolean;
begin
  return entry.label = x | (entry.has_eq & entry.eq_label = x);
end;

function operation_names(operation: operation_t; x: label_t): boolean;
begin
  return operation.root = x | (operation.kind = JOIN & operation.dead = x);
end;

function store_names(x: label_t): boolean;
begin
  for c: column_t do
    if slot_valid[1 - slot] & store[1 - slot][c].has_run & store[1 - slot][c].label = x then
      return true;
    endif;
    if c < column & store[slot][c].has_run & store[slot][c].label = x then
      return true;
    endif;
  endfor;
  return false;
end;

function label_named(x: label_t): boolean;
begin
  if store_names(x) then
    return true;
  endif;
  for i: 0..OP_QUEUE_DEPTH - 1 do
    if i < op_count & entry_names(op_queue[i], x) then
      return true;
    endif;
  endfor;
  for i: 0..RECORD_QUEUE_DEPTH - 1 do
    if i < record_count & operation_names(record_queue[i], x) then
      return true;
    endif;
  endfor;
  return request_valid & request_label = x;
end;

-- reference clustering

procedure merge_tags(keep: run_t; gone: run_t);
begin
  for q: run_t do
    if run_used[q] & run_tag[q] = gone then
      run_tag[q] := keep;
    endif;
  endfor;
  for x: label_t do
    if !isundefined(owner[x]) & owner[x] = gone then
      owner[x] := keep;
    endif;
  endfor;
end;

procedure join_tags(var tag: run_t; other: run_t);
begin
  if other < tag then
    merge_tags(other, tag);
    tag := other;
  elsif other > tag then
    merge_tags(tag, other);
  endif;
end;

function word_tag(word: word_t): run_t;
begin
  return run_tag[word.run];
end;

-- prefetch

function buffered_count(): 0..LABEL_COUNT;
var
  count: 0..LABEL_COUNT;
begin
  count := 0;
  for x: label_t do
    if labels[x].state = RESERVED & labels[x].buffered then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure refill_buffer();
var
  label: label_t;
begin
  while buffered_count() < PREFETCH_DEPTH & exists x: label_t do labels[x].state = FREE endexists do
    undefine label;
    for x: label_t do
      if isundefined(label) & labels[x].state = FREE then
        label := x;
      endif;
    endfor;
    cover "a freed label is reserved again" exists y: label_t do y > label & labels[y].state != FREE endexists;
    labels[label].state := RESERVED;
    labels[label].root := label;
    labels[label].flagged := false;
    labels[label].buffered := true;
  endwhile;
end;

-- freeing

procedure end_cluster(x: label_t);
var
  tag: run_t;
begin
  tag := owner[x];
  for y: label_t do
    if !isundefined(owner[y]) & owner[y] = tag then
      assert !label_named(y) "a label of an expired cluster is still named";
      cover "a root is freed before one of its children" y != x & labels[y].state = CHILD;
    endif;
  endfor;

  assert records[x].live "an expired root has no live record";
  for q: run_t do
    assert records[x].runs[q] = (run_used[q] & run_tag[q] = tag) "a record differs from the runs of its cluster";
  endfor;
  assert labels[x].flagged = records[x].fired "the label table flag differs from the record";

  for q: run_t do
    if run_used[q] & run_tag[q] = tag then
      run_used[q] := false;
      undefine run_tag[q];
    endif;
  endfor;
  for y: label_t do
    if !isundefined(owner[y]) & owner[y] = tag then
      undefine owner[y];
    endif;
  endfor;
  undefine records[x];
  records[x].live := false;
end;

procedure free_label(x: label_t);
begin
  assert !label_named(x) "a label is freed while a word, entry or operation names it";
  if labels[x].state = ROOT then
    end_cluster(x);
  endif;
  undefine labels[x];
  labels[x].state := FREE;
  undefine owner[x];
  refill_buffer();
end;

-- labeler

function left_present(): boolean;
begin
  return column > 0 & store[slot][column - 1].has_run;
end;

function back_present(c: column_t): boolean;
begin
  return slot_valid[1 - slot] & store[1 - slot][c].has_run;
end;

procedure check_word(word: word_t);
begin
  assert labels[word.label].state != FREE "the frame store names a free label";
  assert !isundefined(owner[word.label]) "the frame store names a label of an ended cluster";
  assert owner[word.label] = word_tag(word) "a stored label belongs to another cluster";
end;

function look_up(word: word_t): label_t;
var
  root: label_t;
begin
  check_word(word);
  cover "a stored label has been linked since it was stored" labels[word.label].state = CHILD;
  root := labels[word.label].root;
  assert labels[root].state = ROOT | labels[root].state = RESERVED "a look-up answers a label that is not a root";
  assert owner[root] = word_tag(word) "a look-up answers the root of another cluster";
  return root;
end;

procedure add_name(var names: name_list_t; x: label_t);
begin
  for i: 0..2 do
    if i < names.count & names.labels[i] = x then
      return;
    endif;
  endfor;
  names.labels[names.count] := x;
  names.count := names.count + 1;
end;

function lowest_buffered(): label_t;
begin
  for x: label_t do
    if labels[x].state = RESERVED & labels[x].buffered then
      return x;
    endif;
  endfor;
  error "the prefetch buffer is empty";
end;

ruleset hit: boolean; touch_left: boolean; touch_back0: boolean; touch_back1: boolean do
  rule "label a column"
    column < COLUMN_COUNT
    & (hit | !(touch_left | touch_back0 | touch_back1))
    & (!touch_left | left_present())
    & (!touch_back0 | back_present(0))
    & (!touch_back1 | back_present(1))
    & (!hit | runs_made < RUN_COUNT)
  ==>
  var
    names: name_list_t;
    needed: 1..2;
    run: run_t;
    tag: run_t;
    label: label_t;
    entry: entry_t;
    single: boolean;
  begin
    undefine store[slot][column];
    store[slot][column].has_run := false;

    if hit then
      -- touching labels, same frame first
      names.count := 0;
      undefine names.labels;
      if touch_left then
        check_word(store[slot][column - 1]);
        add_name(names, store[slot][column - 1].label);
      endif;
      if touch_back0 then
        add_name(names, look_up(store[1 - slot][0]));
      endif;
      if touch_back1 then
        add_name(names, look_up(store[1 - slot][1]));
      endif;

      -- credit, then label
      needed := 1;
      if names.count = 3 then
        needed := 2;
      endif;
      if needed > OP_QUEUE_DEPTH - op_count then
        cover "a run is dropped for credit" true;
      elsif names.count = 0 & buffered_count() = 0 then
        cover "a run finds no fresh label" true;
      else
        run := runs_made;
        runs_made := runs_made + 1;
        run_used[run] := true;
        run_tag[run] := run;
        tag := run;
        if touch_left then
          join_tags(tag, word_tag(store[slot][column - 1]));
        endif;
        if touch_back0 then
          join_tags(tag, word_tag(store[1 - slot][0]));
        endif;
        if touch_back1 then
          join_tags(tag, word_tag(store[1 - slot][1]));
        endif;

        undefine entry;
        entry.has_run := true;
        entry.lag := 0;
        entry.run := run;
        entry.has_eq := false;
        if names.count = 0 then
          label := lowest_buffered();
          labels[label].buffered := false;
          owner[label] := tag;
          refill_buffer();
          entry.fresh := true;
          entry.label := label;
          push_entry(entry);
        else
          -- smallest label, one entry per other label
          label := names.labels[0];
          for i: 1..2 do
            if i < names.count & names.labels[i] < label then
              label := names.labels[i];
            endif;
          endfor;
          entry.fresh := false;
          entry.label := label;
          single := true;
          for i: 0..2 do
            if i < names.count & names.labels[i] != label then
              entry.has_eq := true;
              entry.eq_label := names.labels[i];
              push_entry(entry);
              single := false;
              entry.has_run := false;
              undefine entry.run;
            endif;
          endfor;
          if single then
            push_entry(entry);
          endif;
        endif;

        store[slot][column].has_run := true;
        store[slot][column].label := label;
        store[slot][column].run := run;
      endif;
    endif;

    column := column + 1;
  endrule;
endruleset;

-- A marker waits while a queued entry or operation comes from the previous
-- frame, so none is older than one frame. The chip's two queues of 16 hold
-- at most about 2.4 frames of work, against an expiry of 12 frames.
rule "frame marker"
  column = COLUMN_COUNT
  & forall i: 0..OP_QUEUE_DEPTH - 1 do i >= op_count | op_queue[i].lag = 0 endforall
  & forall i: 0..RECORD_QUEUE_DEPTH - 1 do i >= record_count | record_queue[i].lag = 0 endforall
==>
begin
  slot_valid[slot] := true;
  slot := 1 - slot;
  slot_valid[slot] := false;
  undefine store[slot];
  column := 0;

  for x: label_t do
    if labels[x].state = ROOT & labels[x].last_age < EXPIRY_FRAMES then
      labels[x].last_age := labels[x].last_age + 1;
    endif;
    if labels[x].state = CHILD & labels[x].link_age < EXPIRY_FRAMES then
      labels[x].link_age := labels[x].link_age + 1;
    endif;
  endfor;

  for i: 0..OP_QUEUE_DEPTH - 1 do
    if i < op_count then
      op_queue[i].lag := 1;
    endif;
  endfor;
  for i: 0..RECORD_QUEUE_DEPTH - 1 do
    if i < record_count then
      record_queue[i].lag := 1;
    endif;
  endfor;
endrule;

-- merge unit

function resolve(x: label_t): label_t;
var
  root: label_t;
begin
  assert labels[x].state = ROOT | labels[x].state = CHILD "an entry names a label that is free or not yet a root";
  assert !isundefined(owner[x]) "an entry names a label of an ended cluster";
  cover "an entry names a root that a link has killed" labels[x].state = CHILD;
  root := labels[x].root;
  assert labels[root].state = ROOT "the label table answers a label that is not a root";
  assert owner[root] = owner[x] "the label table answers the root of another cluster";
  assert !(request_valid & request_label = root) "an entry names a root whose record is being sent";
  return root;
end;

rule "merge an entry"
  op_count > 0 & record_count < RECORD_QUEUE_DEPTH
==>
var
  entry: entry_t;
  first: label_t;
  second: label_t;
  survivor: label_t;
  dead: label_t;
  operation: operation_t;
begin
  entry := op_queue[0];
  pop_entry();

  undefine operation;
  operation.has_run := entry.has_run;
  operation.lag := entry.lag;
  if entry.has_run then
    operation.run := entry.run;
  endif;

  if entry.fresh then
    assert labels[entry.label].state = RESERVED & !labels[entry.label].buffered "a fresh entry names a label that the labeler did not take";
    labels[entry.label].state := ROOT;
    labels[entry.label].last_age := entry.lag;
    undefine labels[entry.label].buffered;
    operation.kind := FRESH;
    operation.root := entry.label;
    push_operation(operation);
    return;
  endif;

  first := resolve(entry.label);
  second := first;
  if entry.has_eq then
    second := resolve(entry.eq_label);
  endif;

  if first != second then
    -- link the larger root under the smaller
    assert owner[first] = owner[second] "a link joins clusters that no run connects";
    if first < second then
      survivor := first;
      dead := second;
    else
      survivor := second;
      dead := first;
    endif;
    cover "a link moves the children of the dead root" exists x: label_t do labels[x].state = CHILD & labels[x].root = dead endexists;
    for x: label_t do
      if labels[x].state = CHILD & labels[x].root = dead then
        labels[x].root := survivor;
      endif;
    endfor;
    labels[survivor].flagged := labels[survivor].flagged | labels[dead].flagged;
    labels[survivor].last_age := entry.lag;
    undefine labels[dead];
    labels[dead].state := CHILD;
    labels[dead].root := survivor;
    labels[dead].link_age := 0;

    operation.kind := JOIN;
    operation.root := survivor;
    operation.dead := dead;
    push_operation(operation);
  elsif entry.has_run then
    -- every run refreshes the last frame, not only a link
    labels[first].last_age := entry.lag;
    operation.kind := ADD;
    operation.root := first;
    push_operation(operation);
  endif;
endrule;

-- record unit

-- The record unit flags the label that it wrote, and a link may have killed
-- that root since the operation left the merge unit, so the label table
-- sets the flag on the label's current root.
procedure flag_root(x: label_t);
var
  root: label_t;
begin
  assert labels[x].state = ROOT | labels[x].state = CHILD "a flag names a label that is neither root nor child";
  cover "a flag names a root that a link has killed" labels[x].state = CHILD;
  root := labels[x].root;
  labels[root].flagged := true;
end;

procedure apply(operation: operation_t; fire: boolean);
var
  root: label_t;
  dead: label_t;
  fired: boolean;
begin
  root := operation.root;
  switch operation.kind
  case FRESH:
    assert !records[root].live "a FRESH operation overwrites a live record";
    records[root].live := true;
    for q: run_t do
      records[root].runs[q] := false;
    endfor;
    records[root].runs[operation.run] := true;
    fired := false;
  case ADD:
    assert records[root].live "an ADD operation names a record that is not live";
    assert !records[root].runs[operation.run] "a run is added twice";
    records[root].runs[operation.run] := true;
    fired := records[root].fired;
  case JOIN:
    dead := operation.dead;
    assert records[root].live "a JOIN operation names a survivor record that is not live";
    assert records[dead].live "a JOIN operation folds a record that is not live";
    cover "a JOIN carries no run" !operation.has_run;
    for q: run_t do
      assert !(records[root].runs[q] & records[dead].runs[q]) "a run is folded twice";
      records[root].runs[q] := records[root].runs[q] | records[dead].runs[q];
    endfor;
    if operation.has_run then
      assert !records[root].runs[operation.run] "a run is added twice";
      records[root].runs[operation.run] := true;
    endif;
    fired := records[root].fired | records[dead].fired;
    undefine records[dead];
    records[dead].live := false;
  endswitch;

  records[root].fired := fired | fire;
  if fire & !fired then
    flag_root(root);
  endif;
end;

ruleset fire: boolean do
  rule "record operation"
    !request_valid & record_count > 0
  ==>
  var
    operation: operation_t;
  begin
    operation := record_queue[0];
    remove_operation(0);
    apply(operation, fire);
  endrule;

  ruleset index: 1..RECORD_QUEUE_DEPTH - 1 do
    rule "fresh beside a join"
      !request_valid
      & index <= 3
      & index < record_count
      & record_queue[0].kind = JOIN
      & record_queue[index].kind = FRESH
      & forall i: 1..RECORD_QUEUE_DEPTH - 1 do i >= index | record_queue[i].kind != FRESH endforall
    ==>
    var
      operation: operation_t;
    begin
      operation := record_queue[index];
      for i: 0..RECORD_QUEUE_DEPTH - 1 do
        if i < index then
          assert !operation_names(record_queue[i], operation.root) "a FRESH passes an operation that names its label";
        endif;
      endfor;
      remove_operation(index);
      apply(operation, fire);
    endrule;
  endruleset;
endruleset;

-- output request and out_done

rule "send a record"
  request_valid
==>
var
  label: label_t;
begin
  label := request_label;
  request_valid := false;
  undefine request_label;
  assert labels[label].state = ROOT & labels[label].flagged "out_done names a label that is not a flagged root";
  assert records[label].live & records[label].fired "a record that never fired is sent";
  cover "a record is sent" true;
  free_label(label);
endrule;

-- sweep

-- A flagged root waits while another record is being sent, and is asked for
-- only once.
ruleset label: label_t do
  rule "sweep a label"
    (labels[label].state = ROOT & labels[label].last_age = EXPIRY_FRAMES
     & !(request_valid & (labels[label].flagged | request_label = label)))
    | (labels[label].state = CHILD & labels[label].link_age = EXPIRY_FRAMES)
  ==>
  begin
    if labels[label].state = ROOT & labels[label].flagged then
      request_valid := true;
      request_label := label;
    else
      free_label(label);
    endif;
  endrule;
endruleset;

-- reset

startstate "reset"
begin
  undefine store;
  for s: slot_t do
    slot_valid[s] := false;
  endfor;
  slot := 0;
  column := 0;

  undefine labels;
  for x: label_t do
    labels[x].state := FREE;
  endfor;
  refill_buffer();

  undefine op_queue;
  op_count := 0;
  undefine record_queue;
  record_count := 0;
  request_valid := false;
  undefine request_label;

  undefine records;
  for x: label_t do
    records[x].live := false;
  endfor;

  runs_made := 0;
  for q: run_t do
    run_used[q] := false;
  endfor;
  undefine run_tag;
  undefine owner;
endstartstate;

-- properties

invariant "a child answers a root of its own cluster"
  forall x: label_t do
    (labels[x].state = CHILD & !isundefined(owner[x]))
    -> (labels[labels[x].root].state = ROOT & owner[labels[x].root] = owner[x])
  endforall;

invariant "one root per cluster once the queues are empty"
  quiet()
  -> forall x: label_t do forall y: label_t do
       (x < y & labels[x].state = ROOT & labels[y].state = ROOT) -> owner[x] != owner[y]
     endforall endforall;

invariant "every record holds exactly the runs of its cluster once the queues are empty"
  quiet()
  -> forall x: label_t do
       labels[x].state = ROOT
       -> (records[x].live
           & forall q: run_t do records[x].runs[q] = (run_used[q] & run_tag[q] = owner[x]) endforall)
     endforall;

invariant "every flag matches its record once the queues are empty"
  quiet()
  -> forall x: label_t do labels[x].state = ROOT -> labels[x].flagged = records[x].fired endforall;

invariant "every run belongs to a root once the queues are empty"
  quiet()
  -> forall q: run_t do
       run_used[q] -> exists x: label_t do labels[x].state = ROOT & owner[x] = run_tag[q] endexists
     endforall;

liveness "the queues can always drain and every label return to the free map"
  quiet()
  & forall x: label_t do
      labels[x].state = FREE | (labels[x].state = RESERVED & labels[x].buffered)
    endforall;
