-- SA life cycle of one channel between host, egress, the wire and ingress.

-- The framer's egress feeds its own ingress through a wire that reorders,
-- duplicates, drops and corrupts frames. Every install uses a fresh key, so a
-- key identity stands for one SA slot and key generation. Keys are a
-- scalarset and every idle field is undefined to keep the state count down.

const
  MAXPN: 3;               -- last PN an SA may send
  WINDOW: 1;              -- replay window
  NKEY: 3;                -- key identities alive at once
  WIRECAP: 2;             -- frames on the wire
  LANECAP: 1;             -- frames in each lane
  NGEN: 2;                -- RX generation modulus
  NEXT_CARRY: true;       -- next PN keeps the carry past the last PN

type
  Slot: 0..1;
  Pn: 0..MAXPN;
  NextPn: 0..MAXPN+1;
  Gen: 0..NGEN-1;
  An: 0..1;
  Key: scalarset(NKEY);
  Count: 0..LANECAP;
  LaneIndex: 0..LANECAP-1;
  WireIndex: 0..WIRECAP-1;

  TxSa: record
    valid: boolean;
    installing: boolean;
    exhausted: boolean;
    an: An;
    key: Key;
    next: NextPn;
    inflight: Count;
  end;

  RxSa: record
    valid: boolean;
    installing: boolean;
    an: An;
    key: Key;
    next: NextPn;
    gen: Gen;
    inflight: Count;
  end;

  Frame: record
    key: Key;
    an: An;
    pn: Pn;
    bad: boolean;
  end;

  TxEntry: record
    ctx: Slot;
    an: An;
    pn: Pn;
  end;

  RxEntry: record
    ctx: Slot;
    gen: Gen;
    aborted: boolean;
    frame: Frame;
  end;

  CmdKind: enum { INSTALL_TX, INSTALL_RX, CHANGEOVER, INVALIDATE_TX, INVALIDATE_RX };
  Result: enum { DONE, REFUSED_CURRENT, REFUSED_INFLIGHT, REFUSED_NOTVALID };

  Cmd: record
    kind: CmdKind;
    slot: Slot;
    key: Key;
    an: An;
    pn: Pn;
  end;

var
  -- SA TABLE
  tx: array [Slot] of TxSa;
  rx: array [Slot] of RxSa;
  txCurrent: Slot;
  busy: boolean;                          -- command applied, key expansion pending
  chUp: boolean;

  -- ROUND KEY STORES IN THE LANES
  txStore: array [Slot] of Key;
  rxStore: array [Slot] of Key;

  -- LANES, IN ORDER
  txLane: array [LaneIndex] of TxEntry;
  txLaneCount: Count;
  rxLane: array [LaneIndex] of RxEntry;
  rxLaneCount: Count;

  -- WIRE
  wire: array [WireIndex] of Frame;
  wireUsed: array [WireIndex] of boolean;

  -- MESSAGES
  hostWaiting: boolean;
  cmdFull: boolean;
  cmd: Cmd;
  resultFull: boolean;
  result: Result;
  txKxFull: boolean;
  txKxCtx: Slot;
  txKxKey: Key;
  txKxDoneFull: boolean;
  txKxDoneCtx: Slot;
  rxKxFull: boolean;
  rxKxCtx: Slot;
  rxKxKey: Key;
  rxKxDoneFull: boolean;
  rxKxDoneCtx: Slot;

  -- GHOSTS PER KEY
  sent: array [Key] of array [Pn] of boolean;
  highestAccepted: array [Key] of Pn;
  rxUsed: array [Key] of boolean;

-- QUERIES

function KeyHeld(k: Key): boolean;
begin
  for s: Slot do
    if !isundefined(tx[s].key) & tx[s].key = k then return true; end;
    if !isundefined(rx[s].key) & rx[s].key = k then return true; end;
    if !isundefined(txStore[s]) & txStore[s] = k then return true; end;
    if !isundefined(rxStore[s]) & rxStore[s] = k then return true; end;
  end;
  for i: WireIndex do
    if wireUsed[i] & wire[i].key = k then return true; end;
  end;
  for i: LaneIndex do
    if i < rxLaneCount & rxLane[i].frame.key = k then return true; end;
  end;
  if cmdFull & !isundefined(cmd.key) & cmd.key = k then return true; end;
  if txKxFull & txKxKey = k then return true; end;
  if rxKxFull & rxKxKey = k then return true; end;
  return false;
end;

function TxInLane(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for i: LaneIndex do
    if i < txLaneCount & txLane[i].ctx = s then n := n + 1; end;
  end;
  return n;
end;

function RxInLane(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for i: LaneIndex do
    if i < rxLaneCount & rxLane[i].ctx = s then n := n + 1; end;
  end;
  return n;
end;

function Lowest(next: NextPn): NextPn;
begin
  if next > WINDOW + 1 then return next - WINDOW; else return 1; end;
end;

-- CANONICAL FORM

procedure Canonical();
begin
  for s: Slot do
    if !tx[s].valid & !tx[s].installing then
      undefine tx[s].an; undefine tx[s].key; undefine tx[s].next;
      tx[s].exhausted := false;
      if tx[s].inflight = 0 then undefine txStore[s]; end;
    end;
    if !rx[s].valid & !rx[s].installing then
      undefine rx[s].an; undefine rx[s].key; undefine rx[s].next;
      if rx[s].inflight = 0 then undefine rxStore[s]; end;
    end;
    if rx[s].inflight = 0 then rx[s].gen := 0; end;
  end;
  for i: LaneIndex do
    if i >= txLaneCount then undefine txLane[i]; end;
    if i >= rxLaneCount then undefine rxLane[i]; end;
  end;
  for i: WireIndex do
    if !wireUsed[i] then undefine wire[i]; end;
  end;
  if !cmdFull then undefine cmd; end;
  if !resultFull then undefine result; end;
  if !txKxFull then undefine txKxCtx; undefine txKxKey; end;
  if !rxKxFull then undefine rxKxCtx; undefine rxKxKey; end;
  if !txKxDoneFull then undefine txKxDoneCtx; end;
  if !rxKxDoneFull then undefine rxKxDoneCtx; end;
  for k: Key do
    if !KeyHeld(k) then
      for p: Pn do sent[k][p] := false; end;
      highestAccepted[k] := 0;
      rxUsed[k] := false;
    end;
  end;
end;

procedure Reply(r: Result);
begin
  assert !resultFull "second result in flight";
  resultFull := true;
  result := r;
  cmdFull := false;
end;

procedure Sweep();
begin
  for s: Slot do
    tx[s].valid := false; tx[s].installing := false; tx[s].exhausted := false;
    tx[s].inflight := 0;
    rx[s].valid := false; rx[s].installing := false;
    rx[s].inflight := 0; rx[s].gen := 0;
    undefine txStore[s]; undefine rxStore[s];
  end;
  txCurrent := 0;
  busy := false;
  txLaneCount := 0;
  rxLaneCount := 0;
  hostWaiting := false;
  cmdFull := false;
  resultFull := false;
  txKxFull := false; txKxDoneFull := false;
  rxKxFull := false; rxKxDoneFull := false;
end;

startstate
begin
  undefine tx; undefine rx; undefine txStore; undefine rxStore;
  undefine txLane; undefine rxLane; undefine wire;
  undefine cmd; undefine result;
  for i: WireIndex do wireUsed[i] := false; end;
  for k: Key do
    for p: Pn do sent[k][p] := false; end;
    highestAccepted[k] := 0;
    rxUsed[k] := false;
  end;
  chUp := true;
  Sweep();
  Canonical();
end;

-- HOST

ruleset s: Slot; k: Key; a: An; p: Pn do
  rule "host installs TX SA"
    !hostWaiting & p > 0 & !KeyHeld(k)
  ==>
  begin
    hostWaiting := true;
    cmdFull := true;
    cmd.kind := INSTALL_TX; cmd.slot := s; cmd.key := k; cmd.an := a; cmd.pn := p;
    Canonical();
  end;
end;

ruleset s: Slot; t: Slot do
  rule "host installs RX SA for a TX key"
    !hostWaiting & (tx[t].valid | tx[t].installing) & !rxUsed[tx[t].key]
  ==>
  begin
    rxUsed[tx[t].key] := true;
    hostWaiting := true;
    cmdFull := true;
    cmd.kind := INSTALL_RX; cmd.slot := s; cmd.key := tx[t].key; cmd.an := tx[t].an; cmd.pn := 1;
    Canonical();
  end;
end;

ruleset s: Slot; c: CmdKind do
  rule "host commands"
    !hostWaiting & (c = CHANGEOVER | c = INVALIDATE_TX | c = INVALIDATE_RX)
  ==>
  begin
    hostWaiting := true;
    cmdFull := true;
    cmd.kind := c; cmd.slot := s;
    Canonical();
  end;
end;

rule "host takes result"
  resultFull
==>
begin
  if !hostWaiting then error "result without a command"; end;
  hostWaiting := false;
  resultFull := false;
  Canonical();
end;

-- COMMANDS, APPLIED BETWEEN FRAMES

rule "table applies command"
  cmdFull & !busy
==>
var s: Slot;
begin
  s := cmd.slot;
  switch cmd.kind
  case INSTALL_TX:
    if s = txCurrent & tx[s].valid then
      Reply(REFUSED_CURRENT);
    elsif tx[s].inflight > 0 then
      Reply(REFUSED_INFLIGHT);
    else
      tx[s].valid := false; tx[s].installing := true; tx[s].exhausted := false;
      tx[s].an := cmd.an; tx[s].key := cmd.key; tx[s].next := cmd.pn;
      assert !txKxFull "key expansion request overrun";
      txKxFull := true; txKxCtx := s; txKxKey := cmd.key;
      busy := true;
      cmdFull := false;
    end;
  case INSTALL_RX:
    if rx[s].inflight > 0 then
      Reply(REFUSED_INFLIGHT);
    else
      rx[s].valid := false; rx[s].installing := true;
      rx[s].an := cmd.an; rx[s].key := cmd.key; rx[s].next := cmd.pn;
      rx[s].gen := (rx[s].gen + 1) % NGEN;
      assert !rxKxFull "key expansion request overrun";
      rxKxFull := true; rxKxCtx := s; rxKxKey := cmd.key;
      busy := true;
      cmdFull := false;
    end;
  case CHANGEOVER:
    if !tx[s].valid | tx[s].exhausted then
      Reply(REFUSED_NOTVALID);
    else
      txCurrent := s;
      Reply(DONE);
    end;
  case INVALIDATE_TX:
    if s = txCurrent & tx[s].valid then
      Reply(REFUSED_CURRENT);
    else
      tx[s].valid := false; tx[s].exhausted := false;
      Reply(DONE);
    end;
  case INVALIDATE_RX:
    rx[s].valid := false;
    rx[s].gen := (rx[s].gen + 1) % NGEN;
    Reply(DONE);
  end;
  Canonical();
end;

-- KEY EXPANSION IN THE LANES

rule "egress AES expands key"
  txKxFull & !txKxDoneFull
==>
begin
  for i: LaneIndex do
    if i < txLaneCount & txLane[i].ctx = txKxCtx then
      error "TX round keys overwritten under a frame in the lane";
    end;
  end;
  txStore[txKxCtx] := txKxKey;
  txKxDoneFull := true; txKxDoneCtx := txKxCtx;
  txKxFull := false;
  Canonical();
end;

rule "ingress AES expands key"
  rxKxFull & !rxKxDoneFull
==>
begin
  for i: LaneIndex do
    if i < rxLaneCount & rxLane[i].ctx = rxKxCtx then
      error "RX round keys overwritten under a frame in the lane";
    end;
  end;
  rxStore[rxKxCtx] := rxKxKey;
  rxKxDoneFull := true; rxKxDoneCtx := rxKxCtx;
  rxKxFull := false;
  Canonical();
end;

rule "table takes TX kx_done"
  txKxDoneFull
==>
begin
  if !busy | !tx[txKxDoneCtx].installing then error "unexpected TX kx_done"; end;
  tx[txKxDoneCtx].installing := false;
  tx[txKxDoneCtx].valid := true;
  txKxDoneFull := false;
  busy := false;
  Reply(DONE);
  Canonical();
end;

rule "table takes RX kx_done"
  rxKxDoneFull
==>
begin
  if !busy | !rx[rxKxDoneCtx].installing then error "unexpected RX kx_done"; end;
  rx[rxKxDoneCtx].installing := false;
  rx[rxKxDoneCtx].valid := true;
  rxKxDoneFull := false;
  busy := false;
  Reply(DONE);
  Canonical();
end;

-- EGRESS

rule "egress frame start"
  txLaneCount < LANECAP
==>
var c: Slot; o: Slot; p: Pn;
begin
  c := txCurrent;
  o := 1 - c;
  if !chUp then
    -- dropped, reason 0
  else
    if tx[c].valid & tx[c].exhausted & tx[o].valid & !tx[o].exhausted then
      txCurrent := o;
      c := o;
    end;
    if tx[c].valid & !tx[c].exhausted then
      p := tx[c].next;
      if p = MAXPN then
        tx[c].exhausted := true;
      end;
      if p = MAXPN & !NEXT_CARRY then
        tx[c].next := 0;
      else
        tx[c].next := p + 1;
      end;
      tx[c].inflight := tx[c].inflight + 1;
      txLane[txLaneCount].ctx := c;
      txLane[txLaneCount].an := tx[c].an;
      txLane[txLaneCount].pn := p;
      txLaneCount := txLaneCount + 1;
    end;
  end;
  Canonical();
end;

rule "egress ICV written"
  txLaneCount > 0
==>
var e: TxEntry; k: Key;
begin
  e := txLane[0];
  if tx[e.ctx].inflight = 0 then error "txd without a frame in flight"; end;
  tx[e.ctx].inflight := tx[e.ctx].inflight - 1;
  for i: LaneIndex do
    if i + 1 < txLaneCount then txLane[i] := txLane[i + 1]; end;
  end;
  txLaneCount := txLaneCount - 1;

  k := txStore[e.ctx];
  assert !isundefined(k) "frame encrypted with a swept key";
  if e.pn = 0 then error "PN 0 sent"; end;
  if sent[k][e.pn] then error "PN reused under one key"; end;
  sent[k][e.pn] := true;

  for i: WireIndex do
    if !wireUsed[i] then
      wireUsed[i] := true;
      wire[i].key := k; wire[i].an := e.an; wire[i].pn := e.pn; wire[i].bad := false;
      Canonical();
      return;
    end;
  end;
  Canonical();
end;

-- WIRE

ruleset i: WireIndex do
  rule "wire drops"
    wireUsed[i]
  ==>
  begin
    wireUsed[i] := false;
    Canonical();
  end;

  rule "wire corrupts"
    wireUsed[i] & !wire[i].bad
  ==>
  begin
    wire[i].bad := true;
    Canonical();
  end;

  rule "wire duplicates"
    wireUsed[i] & exists j: WireIndex do !wireUsed[j] end
  ==>
  begin
    for j: WireIndex do
      if !wireUsed[j] then
        wireUsed[j] := true;
        wire[j] := wire[i];
        Canonical();
        return;
      end;
    end;
  end;
end;

rule "channel goes down"
  chUp
==>
begin
  chUp := false;
  for i: LaneIndex do
    if i < rxLaneCount then rxLane[i].aborted := true; end;
  end;
  Canonical();
end;

rule "channel comes up"
  !chUp
==>
begin
  chUp := true;
  Canonical();
end;

-- INGRESS

ruleset i: WireIndex do
  rule "ingress parses a frame"
    wireUsed[i] & chUp & rxLaneCount < LANECAP
  ==>
  var f: Frame; r: Slot; found: boolean;
  begin
    f := wire[i];
    wireUsed[i] := false;
    found := false;
    for s: Slot do
      if !found & rx[s].valid & rx[s].an = f.an then
        r := s;
        found := true;
      end;
    end;
    if found then
      rx[r].inflight := rx[r].inflight + 1;
      rxLane[rxLaneCount].ctx := r;
      rxLane[rxLaneCount].gen := rx[r].gen;
      rxLane[rxLaneCount].aborted := false;
      rxLane[rxLaneCount].frame := f;
      rxLaneCount := rxLaneCount + 1;
    end;
    Canonical();
  end;
end;

rule "ingress verdict"
  rxLaneCount > 0
==>
var e: RxEntry; icvOk: boolean; k: Key;
begin
  e := rxLane[0];
  for i: LaneIndex do
    if i + 1 < rxLaneCount then rxLane[i] := rxLane[i + 1]; end;
  end;
  rxLaneCount := rxLaneCount - 1;
  if rx[e.ctx].inflight = 0 then error "verdict without a frame in flight"; end;
  rx[e.ctx].inflight := rx[e.ctx].inflight - 1;

  icvOk := !e.frame.bad & !isundefined(rxStore[e.ctx]) & rxStore[e.ctx] = e.frame.key;

  if e.aborted then
    -- aborted, no update
  elsif e.gen != rx[e.ctx].gen | !rx[e.ctx].valid then
    -- SA replaced or invalidated since parse, no update
  elsif e.frame.pn < Lowest(rx[e.ctx].next) then
    -- late
  elsif !icvOk then
    -- ICV failure
  else
    k := e.frame.key;
    if e.frame.bad then error "corrupted frame accepted"; end;
    if k != rx[e.ctx].key then error "frame of another key written back"; end;
    if highestAccepted[k] > 0 & e.frame.pn + WINDOW <= highestAccepted[k] then
      error "replayed frame accepted";
    end;
    if e.frame.pn > highestAccepted[k] then highestAccepted[k] := e.frame.pn; end;
    if e.frame.pn + 1 > rx[e.ctx].next then
      if e.frame.pn = MAXPN & !NEXT_CARRY then
        rx[e.ctx].next := 0;
      else
        rx[e.ctx].next := e.frame.pn + 1;
      end;
    end;
  end;
  Canonical();
end;

-- CORE RESET

rule "core reset"
  true
==>
begin
  Sweep();
  Canonical();
end;

-- PROPERTIES

invariant "in-flight counters match the lanes"
  forall s: Slot do
    tx[s].inflight = TxInLane(s) & rx[s].inflight = RxInLane(s)
  end;

invariant "a valid SA has its own round keys"
  forall s: Slot do
    (tx[s].valid -> txStore[s] = tx[s].key) & (rx[s].valid -> rxStore[s] = rx[s].key)
  end;

invariant "at most one command in progress"
  (cmdFull ? 1 : 0) + (resultFull ? 1 : 0) + (busy ? 1 : 0) <= 1
  & (cmdFull | resultFull | busy -> hostWaiting);

liveness "every command completes"
  !hostWaiting;

liveness "egress lane drains"
  txLaneCount = 0 & rxLaneCount = 0;
