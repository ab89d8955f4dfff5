-- depth-test read-modify-write of one tile-buffer word, one clock a rule

const
  CLEAR_DEPTH: 3;
  NUM_INDICES: 2;

  -- rule switch, rewritten by the make target for the variant
  FORWARD_LANDED: true;

type
  depth_t: 0..CLEAR_DEPTH;
  index_t: 0..NUM_INDICES-1;
  function_t: 0..7;

  word_t: record
    depth: depth_t;
    index: index_t;
    valid: boolean;
  end;

  stamp_t: record
    depth: depth_t;
    index: index_t;
    expected: word_t;
  end;

  stage_t: record
    full: boolean;
    stamp: stamp_t;
    data: word_t;
  end;

  write_t: record
    valid: boolean;
    word: word_t;
  end;

var
  depth_function: function_t;
  write_enable: boolean;

  -- pipeline: address, macro read, read register, forward and compare, write
  address_stage: stage_t;
  read_stage: stage_t;
  register_stage: stage_t;
  compare_stage: stage_t;
  write_stage: write_t;

  macro: word_t;

  -- writes latched one and two edges ago
  landed_one: write_t;
  landed_two: write_t;

  -- sequential reference
  reference: word_t;

function passes(new_depth: depth_t; stored: word_t): boolean;
var old_depth: depth_t;
begin
  old_depth := (stored.valid ? stored.depth : CLEAR_DEPTH);
  switch depth_function
    case 0: return false;
    case 1: return new_depth < old_depth;
    case 2: return new_depth = old_depth;
    case 3: return new_depth <= old_depth;
    case 4: return new_depth > old_depth;
    case 5: return new_depth != old_depth;
    case 6: return new_depth >= old_depth;
  else
    return true;
  endswitch;
end;

function tested(depth: depth_t; index: index_t; stored: word_t): word_t;
var result: word_t;
begin
  result := stored;
  if write_enable & passes(depth, stored) then
    result.depth := depth;
    result.index := index;
    result.valid := true;
  endif;
  return result;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.full := false;
  undefine stage.stamp;
  undefine stage.data;
end;

procedure clear_write(var entry: write_t);
begin
  entry.valid := false;
  undefine entry.word;
end;

ruleset new_stamp: boolean; depth: 0..CLEAR_DEPTH-1; index: index_t do
  rule "clock edge"
    new_stamp | (depth = 0 & index = 0)
  ==>
  var stored: word_t;
  var result: word_t;
  var written: write_t;
  var next_stage: stage_t;
  var source: 0..3;
  begin
    -- forward and compare, youngest first
    clear_write(written);
    if compare_stage.full then
      stored := compare_stage.data;
      source := 0;
      if FORWARD_LANDED & landed_two.valid then
        stored := landed_two.word;
        source := 3;
      endif;
      if FORWARD_LANDED & landed_one.valid then
        stored := landed_one.word;
        source := 2;
      endif;
      if write_stage.valid then
        stored := write_stage.word;
        source := 1;
      endif;
      cover "no write in flight" source = 0;
      cover "youngest write one stamp ahead" source = 1;
      cover "youngest write two stamps ahead" source = 2;
      cover "youngest write three stamps ahead" source = 3;
      result := tested(compare_stage.stamp.depth, compare_stage.stamp.index, stored);
      if result != compare_stage.stamp.expected then
        error "compare stage differs from sequential testing";
      endif;
      if write_enable & passes(compare_stage.stamp.depth, stored) then
        written.valid := true;
        written.word := result;
      endif;
    endif;

    -- the macro returns the old word when a read meets a write
    if read_stage.full then
      read_stage.data := macro;
    endif;
    if write_stage.valid then
      macro := write_stage.word;
    endif;
    landed_two := landed_one;
    landed_one := write_stage;

    -- advance the stages
    write_stage := written;
    compare_stage := register_stage;
    register_stage := read_stage;
    read_stage := address_stage;
    clear_stage(next_stage);
    if new_stamp then
      next_stage.full := true;
      next_stage.stamp.depth := depth;
      next_stage.stamp.index := index;
      reference := tested(depth, index, reference);
      next_stage.stamp.expected := reference;
    endif;
    address_stage := next_stage;

    if !address_stage.full & !read_stage.full & !register_stage.full
       & !compare_stage.full & !write_stage.valid then
      assert macro = reference "stored word differs from sequential testing";
    endif;
  end;
end;

ruleset f: function_t; enable: boolean do
  startstate
  begin
    depth_function := f;
    write_enable := enable;
    clear_stage(address_stage);
    clear_stage(read_stage);
    clear_stage(register_stage);
    clear_stage(compare_stage);
    clear_write(write_stage);
    clear_write(landed_one);
    clear_write(landed_two);
    macro.valid := false;
    macro.depth := 0;
    macro.index := 0;
    reference := macro;
  end;
end;
