-- Credit and admission protocol

-- One rule is one message between the senders and the tile, taken atomically.
-- Two inputs send to one output, so their two queues compete for a pool of six
-- addresses less the two ready ones. The rules, the reserves and the alpha
-- codes are those of the tile, scaled to the small pool.

-- Cycle timing is left out: one credit per port per cycle, the input turn of
-- credits beyond the reserve, the early threshold test and the reserve write
-- pipeline of the RTL are checked by its bench instead. Reset is taken as one
-- step in which the senders also clear their counts. A cell for a failed queue
-- uses its credit like any other and is dropped at the ingress without taking
-- an address.

const
  QUEUE_COUNT: 2;
  BUDGET: 4;
  RESERVE_LIMIT: 2;
  RESET_RESERVE: 1;
  ALPHA_CODES: 3;
  RESET_ALPHA: 1;
  FAIL_ENABLED: true;

type
  Queue: 0..QUEUE_COUNT - 1;
  Count: 0..BUDGET;
  Reserve: 0..RESERVE_LIMIT;
  ReserveSum: 0..QUEUE_COUNT * RESERVE_LIMIT;
  AlphaCode: 0..ALPHA_CODES - 1;
  Shared: -(QUEUE_COUNT * RESERVE_LIMIT)..BUDGET;
  Promise: 0..QUEUE_COUNT * BUDGET;

  -- Where the one marked cell of a queue is
  Place: enum { UNMARKED, ON_LINK, IN_QUEUE };

var
  -- Admission
  sent: array [Queue] of Count;
  held: array [Queue] of Reserve;
  debt: array [Queue] of Count;
  reserve: array [Queue] of Reserve;
  alpha: AlphaCode;

  -- Pool and queues
  queued: array [Queue] of Count;
  leaving: array [Queue] of Count;
  failed: array [Queue] of boolean;

  -- Senders and their links
  credits: array [Queue] of Count;
  in_flight: array [Queue] of Count;
  silent: array [Queue] of boolean;

  -- Order check: cells ahead of the marked cell on its link and in its queue
  place: array [Queue] of Place;
  ahead: array [Queue] of Count;

  -- Traffic and configuration have stopped
  frozen: boolean;

-- Cells that hold an address, and A(q)
function occupancy(q: Queue): Count;
begin
  return queued[q] + leaving[q];
end;

function promised(q: Queue): Promise;
begin
  return occupancy(q) + sent[q];
end;

function total_promised(): Promise;
var total: Promise;
begin
  total := 0;
  for q: Queue do
    total := total + promised(q);
  end;
  return total;
end;

function shared_space(): Shared;
var total: Promise;
begin
  total := 0;
  for q: Queue do
    if promised(q) > reserve[q] then
      total := total + promised(q);
    else
      total := total + reserve[q];
    end;
  end;
  return BUDGET - total;
end;

function reserve_sum(): ReserveSum;
var total: ReserveSum;
begin
  total := 0;
  for q: Queue do
    total := total + reserve[q];
  end;
  return total;
end;

function within_reserve(q: Queue): boolean;
begin
  return promised(q) + 1 <= reserve[q] & shared_space() >= 0;
end;

-- Alpha is 2^(code - 1), so both sides are doubled
function under_threshold(q: Queue): boolean;
var space: Shared;
begin
  space := shared_space();
  return promised(q) + 1 > reserve[q]
       & space >= 1
       & 2 * (promised(q) + 1 - reserve[q]) < space * (1 << alpha);
end;

-- Free the credit of an accepted first beat
procedure free_credit(q: Queue);
begin
  assert sent[q] > 0 "cell without a credit at the tile";
  sent[q] := sent[q] - 1;
  if debt[q] > 0 then
    debt[q] := debt[q] - 1;
  else
    held[q] := held[q] + 1;
  end;
end;

-- Take the head cell off the link, tracking the mark
procedure take_from_link(q: Queue; enqueued: boolean);
begin
  in_flight[q] := in_flight[q] - 1;
  if place[q] = ON_LINK then
    if ahead[q] > 0 then
      ahead[q] := ahead[q] - 1;
    elsif enqueued then
      place[q] := IN_QUEUE;
      ahead[q] := queued[q];
    else
      place[q] := UNMARKED;
      undefine ahead[q];
    end;
  end;
end;

procedure clear_tile();
begin
  for q: Queue do
    sent[q] := 0;
    held[q] := RESET_RESERVE;
    debt[q] := 0;
    reserve[q] := RESET_RESERVE;
    queued[q] := 0;
    leaving[q] := 0;
    failed[q] := false;
    credits[q] := 0;
    in_flight[q] := 0;
    silent[q] := false;
    place[q] := UNMARKED;
    undefine ahead[q];
  end;
  alpha := RESET_ALPHA;
end;

startstate "reset"
  clear_tile();
  frozen := false;
end;

ruleset q: Queue do

  -- Credit returned to the sender
  rule "credit returned within reserve"
    !failed[q] & held[q] > 0 & within_reserve(q)
  ==>
  begin
    held[q] := held[q] - 1;
    sent[q] := sent[q] + 1;
    credits[q] := credits[q] + 1;
  end;

  rule "credit returned under threshold"
    !failed[q] & held[q] > 0 & under_threshold(q)
  ==>
  begin
    held[q] := held[q] - 1;
    sent[q] := sent[q] + 1;
    credits[q] := credits[q] + 1;
  end;

  -- Cell sent, using a credit
  ruleset marked: boolean do
    rule "cell sent"
      credits[q] > 0 & !silent[q] & (!marked | place[q] = UNMARKED)
    ==>
    begin
      credits[q] := credits[q] - 1;
      if marked then
        place[q] := ON_LINK;
        ahead[q] := in_flight[q];
      end;
      in_flight[q] := in_flight[q] + 1;
    end;
  end;

  -- First beat accepted or dropped, credit freed
  rule "cell arrives"
    in_flight[q] > 0
  ==>
  begin
    take_from_link(q, !failed[q]);
    free_credit(q);
    if !failed[q] then
      queued[q] := queued[q] + 1;
    end;
  end;

  rule "cell aborted"
    in_flight[q] > 0 & !failed[q]
  ==>
  begin
    take_from_link(q, false);
    free_credit(q);
    leaving[q] := leaving[q] + 1;
  end;

  -- Head cell read out, then its address released
  rule "cell dequeued"
    queued[q] > 0 & !failed[q]
  ==>
  begin
    if place[q] = IN_QUEUE then
      if ahead[q] > 0 then
        ahead[q] := ahead[q] - 1;
      else
        place[q] := UNMARKED;
        undefine ahead[q];
      end;
    end;
    queued[q] := queued[q] - 1;
    leaving[q] := leaving[q] + 1;
  end;

  rule "cell leaves"
    leaving[q] > 0
  ==>
  begin
    leaving[q] := leaving[q] - 1;
  end;

  -- Uncorrectable link entry
  rule "queue fails"
    FAIL_ENABLED & !failed[q] & !frozen
  ==>
  begin
    failed[q] := true;
  end;

  -- Reserve raised, lowered or refused
  -- A raise is refused unless the shared space covers it, so that no raise
  -- can hold a credit within the reserve.
  ruleset value: Reserve do
    rule "reserve write"
      !frozen & value != reserve[q]
    ==>
    var taken: Reserve;
    begin
      if reserve_sum() - reserve[q] + value <= BUDGET
         & (value < reserve[q] | value - reserve[q] <= shared_space()) then
        if value > reserve[q] then
          held[q] := held[q] + value - reserve[q];
        else
          taken := reserve[q] - value;
          if held[q] >= taken then
            held[q] := held[q] - taken;
          else
            debt[q] := debt[q] + taken - held[q];
            held[q] := 0;
          end;
        end;
        reserve[q] := value;
      end;
    end;
  end;

end;

ruleset code: AlphaCode do
  rule "alpha write"
    !frozen & code != alpha
  ==>
  begin
    alpha := code;
  end;
end;

-- Tile reset: the senders see credit_reset and clear their counts
rule "reset"
  !frozen
==>
begin
  clear_tile();
end;

-- Bit q of quiet stops the sender of queue q for good, with the credits it holds
ruleset quiet: 0..(1 << QUEUE_COUNT) - 1 do
  rule "traffic stops"
    !frozen
  ==>
  begin
    frozen := true;
    for q: Queue do
      silent[q] := quiet / (1 << q) % 2 = 1;
    end;
  end;
end;

invariant "pool never overcommitted"
  total_promised() <= BUDGET;

invariant "tile view of sent credits"
  forall q: Queue do
    sent[q] = credits[q] + in_flight[q]
  end;

invariant "no lost credits"
  forall q: Queue do sent[q] + held[q] - debt[q] = reserve[q] end;

invariant "debt never above sent credits"
  forall q: Queue do debt[q] <= sent[q] end;

invariant "reserve sum within budget"
  reserve_sum() <= BUDGET;

invariant "marked cell keeps its place"
  forall q: Queue do
    (place[q] = ON_LINK -> ahead[q] < in_flight[q])
    & (place[q] = IN_QUEUE -> ahead[q] < queued[q])
  end;

invariant "shared space never negative"
  shared_space() >= 0;

-- A sender that stops may keep its credits for good, so its queue is left out
liveness "every queue in use gets its reserve back"
  frozen
  & forall q: Queue do
      failed[q] | silent[q]
      | (credits[q] = reserve[q] & held[q] = 0 & debt[q] = 0
         & occupancy(q) = 0 & in_flight[q] = 0)
    end;
