-- CONSTANTS

const
  FLIP_FRAMES: 2;      -- frames between flip boundaries
  LOSS_RUN: 1;         -- longest run of overhead frames lost to CRC errors
  LINK_FRAMES: 1;      -- frames in flight in each direction
  SKEW_FRAMES: 1;      -- both ends send at the same frame rate
  PROGRESS_FRAMES: 15; -- frames sent by side 0 from the later load to the end of both switches

-- TYPES

type
  side_t: 0..1;
  page_t: 0..1;
  control_t: enum { IDLE, LOAD, WAIT_CA, WAIT_FLIP };
  phase_t: 0..FLIP_FRAMES - 1;

  frame_t: record
    page: page_t;       -- page the sender maps this frame's data with
    loaded: boolean;    -- the sender's transmit copies of that page are loaded
    c: page_t;
    cr: page_t;
    ca: page_t;
  end;

  link_t: record
    frames: array [0..LINK_FRAMES - 1] of frame_t;
    count: 0..LINK_FRAMES;
    lost: 0..LOSS_RUN;  -- frames lost in a row
  end;

  node_t: record
    control: control_t;
    new_tx: page_t;
    new_rx: page_t;
    cr: page_t;
    armed: boolean;     -- receive copies of armed_page loaded since the last receive flip
    armed_page: page_t;
    tx_sel: page_t;     -- pg_tx_sel
    tx_announced: page_t;
    tx_use: page_t;
    tx_loaded: array [page_t] of boolean;
    tx_phase: phase_t;
    rx_use: page_t;     -- pg_rx_sel
    rx_announced: page_t;
    rx_loaded: array [page_t] of boolean;
    rx_phase: phase_t;
    rx_locked: boolean; -- a good frame received since either end was reset
    rx_cr: page_t;
  end;

-- STATE

var
  node: array [side_t] of node_t;
  link: array [side_t] of link_t;  -- link[s] carries frames sent by s
  reset_done: boolean;             -- side 0 has had its core reset
  disturbed: boolean;              -- reset since the last recovery ended
  recovering: boolean;             -- both ends asked to switch from idle, not yet both ended
  asked: array [side_t] of boolean;
  progress: 0..PROGRESS_FRAMES;    -- undefined until both loads of a recovery have ended
  lead: -SKEW_FRAMES..SKEW_FRAMES; -- frames sent by side 0 less those sent by side 1

-- FUNCTIONS

function other(s: side_t): side_t;
begin
  return 1 - s;
end;

-- CA answers a far-end request whose flip has not yet come
function acknowledging(s: side_t): boolean;
begin
  return node[s].armed & node[s].armed_page = node[s].rx_cr;
end;

function ca_sent(s: side_t): page_t;
begin
  if acknowledging(s) then
    return node[s].rx_cr;
  end;
  return node[s].rx_use;
end;

procedure reset_node(s: side_t);
begin
  node[s].control := IDLE;
  undefine node[s].new_tx;
  undefine node[s].new_rx;
  node[s].cr := 0;
  node[s].armed := false;
  undefine node[s].armed_page;
  node[s].tx_sel := 0;
  node[s].tx_announced := 0;
  node[s].tx_use := 0;
  node[s].tx_phase := 0;
  node[s].rx_use := 0;
  undefine node[s].rx_announced;
  node[s].rx_locked := false;
  node[s].rx_cr := 0;
  for p: page_t do
    node[s].tx_loaded[p] := false;
    node[s].rx_loaded[p] := false;
  end;
end;

-- Step 1 of the switch steps at both ends: no receive flip announced, and
-- every frame in flight says what its sender would send now.
function settled(): boolean;
begin
  for s: side_t do
    if node[s].control != IDLE | node[s].tx_sel != node[s].tx_use | node[s].tx_announced != node[s].tx_use
       | node[other(s)].rx_use != node[s].tx_use | !node[other(s)].rx_locked then
      return false;
    end;
    for i: 0..LINK_FRAMES - 1 do
      if i < link[s].count then
        if link[s].frames[i].page != node[s].tx_use | link[s].frames[i].c != node[s].tx_use
           | link[s].frames[i].cr != node[s].cr | link[s].frames[i].ca != ca_sent(s) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Both directions of both ends on loaded pages, each receiver on the page
-- its far end sends
function on_loaded_pages(): boolean;
begin
  for s: side_t do
    if !node[s].tx_loaded[node[s].tx_use] | !node[s].rx_loaded[node[s].rx_use]
       | node[s].tx_sel != node[s].tx_use | node[s].tx_use != node[other(s)].rx_use then
      return false;
    end;
  end;
  return true;
end;

procedure check_done(s: side_t);
begin
  if node[s].control = WAIT_FLIP & node[s].tx_use = node[s].new_tx & !acknowledging(s) then
    node[s].control := IDLE;
    undefine node[s].new_tx;
    undefine node[s].new_rx;
    node[s].armed := false;
    undefine node[s].armed_page;
  end;
  if recovering & asked[0] & asked[1] & node[0].control = IDLE & node[1].control = IDLE then
    assert on_loaded_pages() "switch requested at both ends ended off loaded pages";
    recovering := false;
    disturbed := false;
    asked[0] := false;
    asked[1] := false;
    undefine progress;
  end;
end;

procedure count_frame();
begin
  if !isundefined(progress) then
    assert progress < PROGRESS_FRAMES "switch requested at both ends did not finish";
    progress := progress + 1;
  end;
end;

-- START

startstate
begin
  for s: side_t do
    reset_node(s);
    node[s].rx_phase := 0;
    node[s].rx_locked := true;
    undefine link[s].frames;
    link[s].count := 0;
    link[s].lost := 0;
    asked[s] := false;
  end;
  reset_done := false;
  disturbed := false;
  recovering := false;
  undefine progress;
  lead := 0;
end;

ruleset s: side_t do

  -- SOFTWARE
  -- A request takes the transmit page not in use and the receive page not
  -- in use. A request made when step 1 holds at both ends starts a
  -- recovery, in which the far end requests as well and neither end cancels
  -- or is reset.

  ruleset recovery: boolean do
    rule "request"
      node[s].control = IDLE & node[s].rx_locked
      & (recovery ? (recovering ? !asked[s] : settled()) : !recovering)
    ==>
    begin
      node[s].control := LOAD;
      node[s].new_tx := 1 - node[s].tx_sel;
      node[s].new_rx := 1 - node[s].rx_use;
      if recovery then
        recovering := true;
        asked[s] := true;
      end;
    end;
  end;

  -- The check and load take time, in which the receive page can flip. A
  -- partition ignores a load of the page it uses. The old arming counts
  -- until the load ends.
  rule "load ends"
    node[s].control = LOAD
  ==>
  begin
    if node[s].new_tx != node[s].tx_use & node[s].new_tx != node[s].tx_announced then
      node[s].tx_loaded[node[s].new_tx] := true;
    end;
    node[s].armed := node[s].new_rx != node[s].rx_use;
    node[s].armed_page := node[s].new_rx;
    if node[s].armed then
      node[s].rx_loaded[node[s].new_rx] := true;
    end;
    node[s].cr := node[s].new_tx;
    node[s].control := WAIT_CA;
    if recovering & asked[other(s)] & node[other(s)].control != LOAD then
      progress := 0;
    end;
  end;

  -- CR stays at the new page. A withdrawn request leaves acknowledgements in
  -- flight that a later request for the other page would take as its own.
  rule "cancel"
    (node[s].control = LOAD | node[s].control = WAIT_CA) & !recovering
  ==>
  begin
    node[s].control := IDLE;
    undefine node[s].new_tx;
    undefine node[s].new_rx;
  end;

  -- One core reset of side 0 alone, which stands for either end. Frames in
  -- flight either way are lost while it lasts. Its transmitter restarts on
  -- page A at an even frame, and both receivers relock.
  rule "core reset"
    s = 0 & !reset_done & !recovering
  ==>
  begin
    reset_done := true;
    disturbed := true;
    reset_node(s);
    node[s].rx_phase := node[other(s)].tx_phase;
    undefine link[s].frames;
    link[s].count := 0;
    link[s].lost := 0;
    undefine link[other(s)].frames;
    link[other(s)].count := 0;
    link[other(s)].lost := 0;
    node[other(s)].rx_phase := 0;
    undefine node[other(s)].rx_announced;
    node[other(s)].rx_locked := false;
  end;

  -- TRANSMIT SEQUENCER

  rule "send frame"
    link[s].count < LINK_FRAMES & (s = 0 ? lead < SKEW_FRAMES : lead > -SKEW_FRAMES)
  ==>
  var
    frame: frame_t;
  begin
    -- flip boundary: use the announced page, sample the next one
    if node[s].tx_phase = 0 then
      if node[s].tx_use != node[s].tx_announced then
        assert node[s].tx_loaded[node[s].tx_announced] "transmit flip to a page that was not loaded";
      end;
      node[s].tx_use := node[s].tx_announced;
      node[s].tx_announced := node[s].tx_sel;
    end;

    frame.page := node[s].tx_use;
    frame.loaded := node[s].tx_loaded[node[s].tx_use];
    frame.c := node[s].tx_announced;
    frame.cr := node[s].cr;
    frame.ca := ca_sent(s);
    link[s].frames[link[s].count] := frame;
    link[s].count := link[s].count + 1;

    if node[s].tx_phase = FLIP_FRAMES - 1 then
      node[s].tx_phase := 0;
    else
      node[s].tx_phase := node[s].tx_phase + 1;
    end;

    if s = 0 then
      lead := lead + 1;
    else
      lead := lead - 1;
    end;

    check_done(s);
    if s = 0 then
      count_frame();
    end;
  end;

  -- RECEIVER AND CONTROLLER

  ruleset good: boolean do
    rule "receive frame"
      link[other(s)].count > 0 & (good | link[other(s)].lost < LOSS_RUN)
    ==>
    var
      frame: frame_t;
    begin
      frame := link[other(s)].frames[0];
      for i: 0..LINK_FRAMES - 1 do
        if i + 1 < link[other(s)].count then
          link[other(s)].frames[i] := link[other(s)].frames[i + 1];
        end;
      end;
      undefine link[other(s)].frames[link[other(s)].count - 1];
      link[other(s)].count := link[other(s)].count - 1;

      -- flip boundary: adopt the C of any good frame of the last period. A
      -- reset lets a receiver flip to copies that are not loaded until the
      -- next recovery ends, and so does a sender without loaded copies.
      if node[s].rx_phase = 0 then
        if !isundefined(node[s].rx_announced) then
          if node[s].rx_announced != node[s].rx_use then
            assert node[s].rx_loaded[node[s].rx_announced] | !frame.loaded | disturbed
              "receive flip to a page that was not loaded";
            node[s].armed := false;
          end;
          node[s].rx_use := node[s].rx_announced;
        end;
        undefine node[s].rx_announced;
      end;

      assert !frame.loaded | !node[s].rx_loaded[node[s].rx_use] | frame.page = node[s].rx_use
        "frame mapped with another loaded page than it was sent with";

      if good then
        if !isundefined(node[s].rx_announced) then
          assert frame.c = node[s].rx_announced "C changed between flip boundaries";
        end;
        link[other(s)].lost := 0;
        node[s].rx_locked := true;
        node[s].rx_announced := frame.c;
        node[s].rx_cr := frame.cr;
        if node[s].control = WAIT_CA & frame.ca = node[s].new_tx then
          node[s].tx_sel := node[s].new_tx;
          node[s].control := WAIT_FLIP;
        end;
      else
        link[other(s)].lost := link[other(s)].lost + 1;
      end;

      if node[s].rx_phase = FLIP_FRAMES - 1 then
        node[s].rx_phase := 0;
      else
        node[s].rx_phase := node[s].rx_phase + 1;
      end;

      check_done(s);
    end;
  end;

end;

-- PROPERTIES

liveness "every switch can finish"
  forall s: side_t do node[s].control = IDLE end;
