-- ----------------------------------------------------------------------------
-- credit_pipeline.m   buffer and credit pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule fire is one core_clk edge. Sizes are scaled down from the block:
-- 4 entries for 512 (2 rows in each bank), limits of 2 to 4, and a switch
-- that may take up to 2 extra edges to act on a path clear, for 15.
-- Tunnel 0 is modelled in full. Tunnel 1 is a competitor that may want the
-- credit beat register in any cycle, which covers every traffic it can make,
-- and its own checks follow from tunnel 0's because the two differ only in
-- the round-robin start. Its beats on the switch port are idle cycles here.
-- Packets, headers and dropped packets are left to credit_messages.m, so
-- every beat is one entry. Runs have up to four limit changes and CTRL
-- writes.

const
  ENTRIES       : 4;
  LIMIT_LOW     : 2;
  LATENCY       : 5;
  STOP          : 2;
  WAIT          : STOP + 3;
  EVENTS        : 4;

  -- O on enable: occupancy plus a read flag not yet at R1, or occupancy alone
  ENABLE_COUNTS_READ : true;

type
  pointer_t : 0..2*ENTRIES-1;
  entry_t   : 0..ENTRIES-1;
  credit_t  : 0..ENTRIES;
  wide_t    : 0..4*ENTRIES;
  path_t    : 0..1;
  mode_t    : enum { OFF, CLEARING, ON };

  dut_rec : record
    -- switch, tunnel 0's path
    sw_credits  : wide_t;
    sw_stop_in  : 0..STOP;

    -- input (C0) and header (C1) registers
    in_valid    : boolean;
    hdr_valid   : boolean;

    -- buffer
    write_valid : boolean;
    write_ptr   : pointer_t;
    read_ptr    : pointer_t;
    data        : array [entry_t] of pointer_t;
    sram_valid  : boolean;
    sram_data   : pointer_t;
    out_valid   : boolean;
    out_data    : pointer_t;
    expect      : pointer_t;
    read_issued : boolean;

    -- credit unit
    ctrl        : boolean;
    limit       : credit_t;
    mode        : mode_t;
    outstanding : credit_t;
    counter_in  : boolean;
    pending     : credit_t;
    age         : 0..LATENCY+1;
    clear_due   : boolean;
    clear_age   : 0..WAIT;
    beat_valid  : boolean;
    beat_path   : path_t;
    beat_count  : credit_t;
    round_robin : path_t;

    -- checker
    granted     : credit_t;
  end;

var
  dut    : dut_rec;
  events : 0..EVENTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_ptr(x : pointer_t) : pointer_t;
begin
  return (x + 1) % (2*ENTRIES);
end;

function back(x : pointer_t; shift : pointer_t) : pointer_t;
begin
  return (x + 2*ENTRIES - shift) % (2*ENTRIES);
end;

function occupancy(d : dut_rec) : credit_t;
begin
  return back(d.write_ptr, d.read_ptr);
end;

function bit(b : boolean) : 0..1;
begin
  return b ? 1 : 0;
end;

-- switch, ingress, write register, SRAM, read flag, counter input, pending
-- and beat register
function held(d : dut_rec) : wide_t;
var total : wide_t;
begin
  total := d.sw_credits + bit(d.in_valid) + bit(d.hdr_valid) + bit(d.write_valid)
         + occupancy(d) + bit(d.read_issued) + bit(d.counter_in) + d.pending;
  if d.beat_valid then
    if d.beat_path = 0 then
      total := total + d.beat_count;
    endif;
  endif;
  return total;
end;

-- The logic sees only pointer differences and bank parity, so every state is
-- turned by whole rows until the read pointer is in row 0.
procedure normalize(var d : dut_rec);
var shift : pointer_t;
  old     : dut_rec;
begin
  shift := d.read_ptr - d.read_ptr % 2;
  if shift > 0 then
    old := d;
    d.read_ptr := back(old.read_ptr, shift);
    d.write_ptr := back(old.write_ptr, shift);
    d.expect := back(old.expect, shift);
    if old.sram_valid then
      d.sram_data := back(old.sram_data, shift);
    endif;
    if old.out_valid then
      d.out_data := back(old.out_data, shift);
    endif;
    for e : entry_t do
      if isundefined(old.data[(e + shift) % ENTRIES]) then
        undefine d.data[e];
      else
        d.data[e] := back(old.data[(e + shift) % ENTRIES], shift);
      endif;
    endfor;
  endif;
end;

-- enable takes effect: O from the buffer, then the advertisement
procedure turn_on(var n : dut_rec; d : dut_rec);
begin
  n.mode := ON;
  undefine n.clear_age;
  n.outstanding := occupancy(d);
  if ENABLE_COUNTS_READ & d.read_issued then
    n.outstanding := n.outstanding + 1;
  endif;
  if n.limit > n.outstanding then
    n.pending := n.pending + n.limit - n.outstanding;
    n.outstanding := n.limit;
    n.granted := n.limit;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Reset and events
-- ----------------------------------------------------------------------------

ruleset value : LIMIT_LOW..ENTRIES do
  startstate "tunnel 0 enabled after reset"
  begin
    undefine dut;
    dut.sw_credits := 0;
    dut.in_valid := false;
    dut.hdr_valid := false;
    dut.write_valid := false;
    dut.write_ptr := 0;
    dut.read_ptr := 0;
    dut.sram_valid := false;
    dut.out_valid := false;
    dut.expect := 0;
    dut.read_issued := false;
    dut.ctrl := true;
    dut.limit := value;
    dut.mode := ON;
    dut.outstanding := 0;
    dut.counter_in := false;
    dut.pending := 0;
    dut.clear_due := false;
    dut.beat_valid := false;
    dut.round_robin := 0;
    dut.granted := 0;
    events := EVENTS;
  end;
endruleset;

ruleset value : 0..ENTRIES do
  rule "new limit"
    events > 0 & value != dut.limit
    & (dut.ctrl ? value >= LIMIT_LOW : value = 0)
  ==>
  begin
    events := events - 1;
    dut.limit := value;
  end;
endruleset;

rule "CTRL write"
  events > 0
==>
begin
  events := events - 1;
  dut.ctrl := !dut.ctrl;
end;

rule "no further events"
  events > 0
==>
begin
  events := 0;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

-- Inputs in the cycle before the edge: send, the switch drives a beat for
-- tunnel 0; ready, re-pacer 0 takes its read register; other, tunnel 1 has a
-- credit beat to send; late, the edges that the switch waits before it acts
-- on a path clear.
ruleset send : boolean; ready : boolean; other : boolean; late : 0..STOP do
  rule "edge"
    (!send | dut.sw_credits > 0)
    & (!ready | dut.out_valid)
    & (late = 0 | (dut.beat_valid & dut.beat_path = 0 & dut.beat_count = 0))
  ==>
  var n      : dut_rec;
    wants    : boolean;
    read_now : boolean;
    returned : boolean;
  begin
    n := dut;

    -- credit beat register (R3), round robin with tunnel 1
    wants := dut.clear_due | dut.pending > 0;
    if wants & (!other | dut.round_robin = 0) then
      n.beat_valid := true;
      n.beat_path := 0;
      n.round_robin := 1;
      if dut.clear_due then
        assert dut.pending = 0 "credits pending with a path clear";
        n.beat_count := 0;
        n.clear_due := false;
        n.clear_age := 0;
      else
        assert dut.mode = ON "credits sent on a disabled path";
        n.beat_count := dut.pending;
        n.pending := 0;
        undefine n.age;
      endif;
    elsif other then
      n.beat_valid := true;
      n.beat_path := 1;
      undefine n.beat_count;
      n.round_robin := 0;
    else
      n.beat_valid := false;
      undefine n.beat_path;
      undefine n.beat_count;
    endif;

    -- switch credit counter
    if send then
      n.sw_credits := n.sw_credits - 1;
    endif;
    if !isundefined(dut.sw_stop_in) then
      if dut.sw_stop_in = 1 then
        n.sw_credits := 0;
        undefine n.sw_stop_in;
      else
        n.sw_stop_in := dut.sw_stop_in - 1;
      endif;
    endif;
    if dut.beat_valid then
      if dut.beat_path = 0 then
        if dut.beat_count = 0 then
          if late > 0 then
            n.sw_stop_in := late;
          else
            n.sw_credits := 0;
          endif;
        else
          n.sw_credits := n.sw_credits + dut.beat_count;
        endif;
      endif;
    endif;

    -- read register and re-pacer
    if dut.out_valid & ready then
      assert dut.out_data = dut.expect "entry out of order, lost or repeated";
      n.expect := next_ptr(dut.expect);
      n.out_valid := false;
      undefine n.out_data;
    endif;
    if dut.sram_valid then
      assert !n.out_valid "read register overrun";
      n.out_valid := true;
      n.out_data := dut.sram_data;
      n.sram_valid := false;
      undefine n.sram_data;
    endif;

    -- SRAM read (R0): one in flight, and the write wins its bank
    read_now := occupancy(dut) > 0
              & !dut.sram_valid
              & (!dut.out_valid | ready)
              & !(dut.write_valid & dut.write_ptr % 2 = dut.read_ptr % 2);
    n.read_issued := read_now;
    if read_now then
      assert !isundefined(dut.data[dut.read_ptr % ENTRIES]) "read of an entry not written";
      n.sram_valid := true;
      n.sram_data := dut.data[dut.read_ptr % ENTRIES];
      undefine n.data[dut.read_ptr % ENTRIES];
      n.read_ptr := next_ptr(dut.read_ptr);
    endif;

    -- SRAM write (C3)
    if dut.write_valid then
      assert isundefined(dut.data[dut.write_ptr % ENTRIES]) "entry overwritten before it was read";
      n.data[dut.write_ptr % ENTRIES] := dut.write_ptr;
      n.write_ptr := next_ptr(dut.write_ptr);
    endif;

    -- write register (C2): a beat for a tunnel not enabled is dropped
    n.write_valid := dut.hdr_valid & dut.mode = ON;

    -- header register (C1) and input register (C0)
    n.hdr_valid := dut.in_valid;
    n.in_valid := send;

    -- credit unit input (R1) and counter (R2)
    n.counter_in := dut.read_issued;
    if dut.mode = ON & dut.ctrl then
      returned := false;
      if dut.counter_in then
        if dut.outstanding <= dut.limit then
          returned := true;
          n.granted := dut.limit;
        else
          n.outstanding := dut.outstanding - 1;
        endif;
      endif;
      if dut.limit > n.outstanding then
        n.pending := n.pending + dut.limit - n.outstanding;
        n.outstanding := dut.limit;
        n.granted := dut.limit;
      endif;
      if returned then
        n.pending := n.pending + 1;
        if isundefined(n.age) then
          n.age := 1;
        endif;
      endif;

    -- disable: path clear, pending and in-flight returns dropped
    elsif dut.mode = ON then
      n.mode := CLEARING;
      n.clear_due := true;
      n.pending := 0;
      undefine n.age;

    elsif dut.mode = OFF then
      if dut.ctrl then
        turn_on(n, dut);
      endif;

    -- re-enable wait, counted from the edge that loads the clear beat
    elsif !isundefined(dut.clear_age) then
      if dut.clear_age + 1 >= WAIT then
        if dut.ctrl then
          turn_on(n, dut);
        else
          n.mode := OFF;
          undefine n.clear_age;
        endif;
      else
        n.clear_age := dut.clear_age + 1;
      endif;
    endif;
    if !isundefined(n.age) then
      n.age := n.age + 1;
    endif;

    normalize(n);
    dut := n;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "switch, pipeline and buffer within the buffer"
  held(dut) <= ENTRIES;

invariant "switch, pipeline and buffer within the limit at grant time"
  held(dut) <= dut.granted;

invariant "outstanding accounts for every credit"
  dut.mode = ON -> dut.outstanding = held(dut);

-- age counts edges from R0, and the beat is presented one edge after it is
-- taken
invariant "credit beat within 5 cycles of the read"
  !isundefined(dut.age) -> dut.age + 1 <= LATENCY;

liveness "pipeline drains and credits settle"
  !dut.in_valid & !dut.hdr_valid & !dut.write_valid & occupancy(dut) = 0
  & !dut.sram_valid & !dut.out_valid & !dut.read_issued & !dut.counter_in
  & dut.pending = 0 & !dut.clear_due & isundefined(dut.sw_stop_in)
  & dut.ctrl = (dut.mode = ON)
  & (dut.mode = ON -> dut.sw_credits = dut.outstanding & dut.outstanding >= dut.limit);
