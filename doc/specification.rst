=============================
Sebastopol-MSHR specification
=============================

Sebastopol-MSHR is the sectored L1 miss coalescer of one GPU compute unit.
It tracks up to ``NUM_MSHR`` missing 128-byte lines as four 32-byte sectors
each, merges misses to the same line by address match and asks L2 for the
missing sectors. Stores that miss are written straight into staging memory
under their byte mask. When a sector comes back from L2 it is merged byte by
byte with the staged bytes, written into the L1 data array, and used to
answer the loads that were parked on it. The block is built in ASAP7 for
1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as one flat block with nine
SRAMs. It was planned at about 50,000 cells with 32 MSHRs. Trial synthesis
gave far more (see Size), so it is built with ``NUM_MSHR`` = 24, the accepted
size nearest the planned cell count.

The RTL is frozen at commit c349ef3, the RTL of the first full pass through
layout (run 9). From there on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message. One such
change has been made (750c229): the parked-load count per MSHR drops one cycle
after the wakeup read instead of in the read's cycle, because run 9's
sign-off run found its update 63 ps too slow (see Wakeup).

What the block shows at its ports and registers, with the outcome of every
collision, is given in the interface document. This document explains how
the block does it, where it sits on the die, and why the main sizes and
margins are what they are.

Operation
=========

Stores and fills each run at one sector per cycle, sustained, which is
32 bytes at 1.06 GHz or 34 GB/s each. Loads that park and are woken run at
least one every two cycles, plus one cycle for each load that allocates an
MSHR. Parking and wakeup share the single-port memories that hold the parked
loads, and a load that allocates an MSHR spends one more cycle in L2 (see
Load).

Each MSHR holds a line address and the state of its four sectors:

========== ====================================================================
State      Meaning
========== ====================================================================
idle       Nothing outstanding. A miss to it sends a request to L2
requested  A request is outstanding. Stores are staged and loads park
closed     The fill has read staging (F1). Stores go to L1 after the fill
merged     The fill has been merged (F3) and goes to L1. Loads get a replay,
           and stores go to L1 after it while enough of the line's hold is left
========== ====================================================================

A store to a requested sector writes its bytes into staging. A load to a
requested or closed sector parks in one of 128 entries. The fill for the
sector reads staging, merges, writes L1 and wakes the parked loads, which are
answered from a 4-entry merged-sector buffer through the word-alignment
network onto the 1,024-bit writeback port. A merged sector returns to idle
``RETIRE_HOLD`` cycles after its line's last L1 write, and the MSHR frees
once none of its sectors is requested and nothing in the block still refers
to it.

``NUM_MSHR`` (24 as built, 24 to 32 accepted) is the only size parameter. It
scales the MSHR file and the MSHR-indexed state. The per-cycle datapaths do
not depend on it, and the 5-bit ``l2_req_id`` covers every accepted size.

Units
=====

The top module ``sebastopol_mshr`` instantiates the units below, one module
per file.

======================= ==========================================================================
Unit                    Contents
======================= ==========================================================================
``mshr_file``           ``NUM_MSHR`` entries (line, sector states, staged flags, hold counter and
                        its flags), two lookups per cycle, one allocation per cycle, the retire
                        candidate
``store_path``          Port register (S1) with a one-entry skid, staging write or late hand-off (S2)
``load_path``           Port register (L1) with a one-entry skid, park or replay (L2)
``miss_request``        One pending bit per (MSHR, sector), round-robin picker, ``l2_req_*`` register
                        with a skid register, so ``l2_req_ready`` steers only the output register
``fill_merge``          F1 to F3, byte merge with store forwarding, merged-sector buffer
``park_table``          128 entries in flops (valid, ready, MSHR, sector, buffer reference), free
                        search, wakeup compare, 128-way round-robin picker, parked-load port
``writeback_align``     Lane byte rotator, extension, ``lsu_wb_*`` register
``l1_write_arb``        Merged fills first, one late-store register, ``l1_wr_*`` register
``tex_pipe``            The two pass-through stages of the texture bus
``apb_regs``            Limit registers (pclk), counters and snapshot, the crossings
``jtag_tap``            IEEE 1149.1 TAP (tck)
``mbist_ctrl``          March engine (clk)
SRAM wrappers           ``sram_1r1w_128x64`` and ``sram_1rw_128x64`` with the BIST collar
Small cells             ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``cdc_handshake``,
                        ``event_counters``, ``round_robin_arbiter``, ``first_one``
======================= ==========================================================================

Pipelines
=========

Store
-----

* S1 is the port register. Its line is compared straight from the register
  against every MSHR and against the allocation made in the same cycle. A
  one-entry skid takes a store that arrives while S1 cannot move, so
  ``lsu_st_ready`` comes from a flop and falls only when the skid is full.
* S2 reads the sector's state and acts: it allocates or joins an MSHR,
  requests an idle sector and writes staging, or hands a late store to
  ``l1_write_arb``.

A store accepted at edge n is in S2 in cycle n+1 and writes staging at edge
n+2. The four staging data SRAMs are written under a 64-bit bit mask made
from the store's byte mask, SRAM ``k`` taking bytes ``8k`` to ``8k+7`` of the
sector. The mask SRAM row holds the valid and dirty byte masks of the sector.
The first store to a sector after it is requested writes the whole mask row,
which clears what an earlier use of the row left behind. Later stores write
only their own mask bits. We therefore never read the mask row before a write
and never need a clear cycle. The row is believed only where the sector's
staged flag (a flop in ``mshr_file``) is set.

A store whose sector is closed when it reaches S2, or merged with enough of
the line's hold left (see Retire), becomes a late store. It moves into the
one late-store register of ``l1_write_arb`` and is written with its own mask
as byte enable and dirty mask, always after the fill's write of that sector.
S2 stalls while that register is full and reads the sector state again in
every cycle it waits.

A store in S2 that needs a new MSHR and finds none waits there. If the load
path allocates the same line while it waits, the store joins that MSHR in
the same cycle and is staged in the next. S1 also compares with the
allocation of the cycle, so a store and a load that miss on the same new line
together share one MSHR. ``mshr_file`` makes one allocation per cycle, and
when S2 and L2 both need one they take turns. The path that loses the turn
waits one cycle, also when it then joins the other's allocation.

Load
----

* L1 is the port register with a one-entry skid, and its line is compared
  straight from the register against every MSHR and the allocation of the
  cycle.
* L2 is a holding register. It reads the sector's state in every cycle it
  waits, allocates or joins an MSHR, requests an idle sector and parks, or
  sends a replay when the sector is merged.

A park writes the parked record into the four parked-load SRAMs at a free
entry's index. It needs the SRAM port, which wakeup reads take first, and a
park that has lost the port ``PARK_AGE`` cycles in a row stops the picker for
one cycle. The park decision uses a registered flag that promises a free
entry, because the 128-entry free search is too slow to stall the load
pipeline in the same cycle. A replay needs the writeback register, which
woken loads take first. While L2 waits, L1 stalls behind it and
``lsu_ld_ready`` falls once the skid is full.

A load that allocates an MSHR spends one more cycle in L2, because it parks
only once the entry exists, and the load behind it moves a cycle later. A
load that joins the store path's allocation waits that cycle too.

Because L2 rereads the state, a load whose sector becomes merged while it
waits is replayed rather than parked. A load that parks in the update cycle
itself is set ready at once (the bypass into its ready flop), so no load can
park just after its wakeup and wait forever. A load of a sector that a store
has requested again (see Retire) is replayed until that second fill merges.

Fill
----

* F1 is the port register. It checks that the sector is requested, closes
  it, and sends row {MSHR, sector} to the five staging SRAMs through the
  collars. It also compares the row of the store in S2, read from the S2
  flops, and lays that store's bytes over the fill data on their way into
  the F2 register.
* F2 takes the staging data from the SRAMs and merges byte by byte: the
  staged bytes under the valid mask over the fill, except where a forwarded
  store already is. The fill also takes a merged-sector buffer entry here
  when its MSHR has a parked load and an entry is free.
* F3 holds the merged sector, sets the sector to merged, wakes the parked
  loads and writes the buffer entry.
* F4 is the ``l1_wr_*`` register at the east edge.

A fill accepted at edge m is in F1 in cycle m and leaves on ``l1_wr_*`` in
cycle m+3, against a limit of 5. Fills never wait for wakeups or for the
merged-sector buffer, so ``l2_fill_ready`` depends on neither. Loads woken by
a fill without a buffer entry are answered with replays. A fill for a sector
that is not requested is accepted, dropped and counted. Its id is checked
against every entry, so an id of ``NUM_MSHR`` or more is stray as well.

Forwarding covers the one cycle in which a staging write and the fill's read
meet. Take a fill accepted at edge 10. It is in F1 in cycle 10 and the sector
is closed from edge 11. A store whose S2 is in cycle 10 still sees the sector
requested and writes staging at edge 11, the same edge that samples the read
address, so the register file returns the old row and the merge takes the
store's bytes from the F2 register. A store whose S2 is in cycle 11 sees the
sector closed and becomes a late store.

Wakeup and pick
---------------

In the update cycle (F3) all 128 parked entries compare their (MSHR, sector)
with the update and set their ready flops and buffer references. In the next
cycle the round-robin picker works from the ready flops alone. It grants one
entry, frees it and registers its index, and that loop of ready, grant and
clear is the only one-cycle loop of the block. The index then reads the four
parked-load SRAMs, and ``writeback_align`` rotates each lane's bytes out of
the merged-sector buffer, extends them and registers them for ``lsu_wb_*``.
A load woken by a fill accepted at edge m leaves in cycle m+6 at the
earliest.

Splitting compare and pick over two cycles costs one cycle of load latency
and keeps each half well inside the cycle (see Budgets). A buffer entry is
free again once no ready entry refers to it.

The table also counts the parked loads of each MSHR, and a fill takes a
buffer entry only when its MSHR has one. The count rises with each park and
drops one cycle after each wakeup read, because selecting the read entry's
MSHR out of 128 and updating the count do not fit in one cycle together. In
that extra cycle a fill for the same MSHR can take a buffer entry that no
load will use; it is free again two cycles after it was written.

Retire
------

Each MSHR has an 8-bit hold counter. It is loaded with ``RETIRE_HOLD`` at
allocation and in the cycle before every L1 write of its line (the F3 cycle
of a fill, or the cycle a late store leaves its register), so it reads
``RETIRE_HOLD`` in the write cycle and then counts down to 0. A late store
that waits for the L1 port does not reload it. Instead, the entry cannot
retire and its merged sectors cannot return to idle while the late store
waits.

An entry is eligible when its counter is 0, no late store for it waits, and
it has a merged sector or nothing outstanding. Eligibility is registered, to
keep it off the path into the candidate's line, so one eligible entry per
cycle is chosen in round-robin order in the cycle after it became eligible,
and its line is read then. In the next cycle the line is compared with the six registers that hold accepted
requests ahead of their lookup result: the skid, S1 and S2 of stores, and
the skid, L1 and L2 of loads. When none matches, the entry retires if no
sector is requested or closed, and otherwise returns its merged sectors to
idle.

Parked loads are not checked. A load parks only on a requested or closed
sector, which keeps the entry, and once that sector merges every load on it
is woken and needs only its buffer entry. The retire and the return to idle
therefore never wait for woken loads to be picked.

These rules exist because the LSU looked the miss up in L1 some cycles before
it reached us. A miss presented within ``LSU_DEPTH`` = 8 cycles of its lookup
still finds its MSHR, because ``RETIRE_HOLD`` is at least 32. A miss that
waits inside the block keeps the MSHR through the compare.

Retries of a load that L1 has lost can keep matching a line and block it. An
entry found blocked more than eight times therefore drops both LSU readys
until it has acted or is no longer eligible. The requests in the block then
drain, and the next miss finds the sector idle and requests it again.

A store to a merged sector must not be written late after L1 has dropped the
sector. L1 keeps every sector of a line for ``RETIRE_HOLD`` cycles after the
line's last L1 write, and a late store reaches ``l1_wr_*`` at most
``LATE_WAIT`` + 6 cycles after it leaves S2 (see L1 write). Each entry
therefore keeps a window flag, set one cycle ahead while the counter is at
least ``LATE_WAIT`` + 6, and a kept flag per sector, set when the sector
merges and cleared when the counter reaches 0. A store in S2 treats a merged
sector whose flags are not both set as idle. It requests the sector again and
is staged with a full mask row. While a late store of the same line waits in
the late-store register, such a store waits in S2 instead, because merged
fills take the L1 port ahead of late stores and its second fill would
overwrite the older late store's bytes. The sector is marked as renewed until that
fill merges, and meanwhile loads of it are replayed and ``lsu_st_idle`` stays
low, because L1 may still hold the sector without the staged bytes. The
second fill is written with ``l1_wr_fill`` = 1, and L1 takes only its dirty
bytes if it still holds the sector. The interface document, section
Retirement and the L1 line, gives the rule as a table.

``RETIRE_HOLD`` resets to 64 and has a hardware minimum of 32. The minimum
covers the longest late-store reach (``LATE_WAIT`` of 15 and 6 cycles more,
21 cycles), so a store that arrives just after its sector's fill is always a
late store, and it stays well above ``LSU_DEPTH``.

L1 write
--------

``l1_write_arb`` gives the port to merged fills first, and a late store
takes the first cycle without a fill in F3. The late store carries the
``LATE_WAIT`` under which its window flag was set, which is two registers
behind the core's copy, so a value written while it waits does not stretch
its wait. When the late store has waited that many cycles, ``l2_fill_ready`` drops for one cycle, and the bubble
reaches F3 four cycles later, where the late store takes it. A new request is
made only after that slot has passed. A late store therefore reaches
``l1_wr_*`` at most ``LATE_WAIT`` + 6 cycles after it leaves S2, and fills
lose at most one cycle in ``LATE_WAIT`` + 5 under sustained late stores.

Memories
========

Nine SRAMs sit behind two wrappers. Each wrapper has the collar multiplexer
on its inputs and a pipeline register for the BIST's signals beside the
macro. The functional path goes straight through the multiplexer to the
macro pins.

=============== ================================== ===== ============== ===============================
Group           Macro                              Count Row            Contents
=============== ================================== ===== ============== ===============================
Staging data    ``fakeregfile_128x64`` (1R1W,      4     {MSHR, sector} SRAM ``k``: bytes ``8k`` to
                bit mask, 8.36 x 33.6 um)                               ``8k+7`` of the sector
Staging masks   ``fakeregfile_128x64``             1     {MSHR, sector} valid [31:0], dirty [63:32]
Parked loads    ``fakeram7_128x64`` (1RW,          4     parked index   Lane group ``k`` (lanes ``8k``
                16.72 x 21.6 um)                                        to ``8k+7``), table below
=============== ================================== ===== ============== ===============================

With 24 MSHRs the staging SRAMs use rows 0 to 95. A stray fill with a larger
id reads one of the upper rows, and its data is dropped.

A parked record is 227 bits (lane valid 32, offsets 160, size 2, signed 1,
tag 32), spread so that each SRAM holds the lanes it serves:

=========== ===================================================
Bits        Parked-load SRAM ``k``
=========== ===================================================
[7:0]       lane valid of lanes ``8k`` to ``8k+7``
[47:8]      byte offsets of those lanes, 5 bits each
[55:48]     tag bits ``[8k+7:8k]``
[57:56]     size
[58]        signed
[63:59]     0
=========== ===================================================

Size and sign are kept in every word, so each lane group decodes its own
lanes from its own SRAM.

The MSHR index and sector of each parked entry stay in flops, because the
wakeup compares all 128 at once.

Both macros have every signal pin on the left edge on M4, obstructions on
M1 to M4 and power pins on M4. The kit gives them only at the typical
corner with an access time of 218 ps from the clock and 50 ps of setup. We
take the access as 240 ps at the slow corner (10% added), and every figure
below that rests on it is an estimate. The simulation models are the
project's own, because the kit's models are stubs or combine writes wrongly.

Clocks, resets and modes
========================

============ =============================== ===========================================
Clock        Period                          Domain
============ =============================== ===========================================
``clk``      0.943 ns, 10 ns in shift        everything but APB and TAP
``pclk``     10 ns                           ``apb_regs`` register side
``tck``      40 ns, 10 ns in shift           ``jtag_tap``
============ =============================== ===========================================

The three clocks are asynchronous in every mode but shift, where one tester
clock drives all three. Setup uncertainty is 28 ps and hold uncertainty
10 ps in every mode, and hold is also met at the fast corner. Signals cross
between domains only through ``sync_2ff`` and the four-phase
``cdc_handshake`` with held data, for the limits (pclk to clk), the counter
snapshot (pclk to clk and back) and the BIST start and status (tck to clk and
back).

Wide registers that load only now and then are clock-gated: stage 2 of the
texture bus, the F2 and F3 registers of the fill, the four buffer entries,
the ``l1_wr_*`` register and the four lane groups of ``lsu_wb_data``. Every
gate takes its enable from flops, never from a port, so the enable has a
full cycle. Stage 2 of the texture bus, for example, is gated by stage 1's
copy of the valid bit. The gates are ASAP7 ``ICGx1`` cells behind
``clock_gate`` and take ``scan_en`` on their test enable.

The resets ``rst_n``, ``presetn`` and ``trst_n`` are active low, asserted
asynchronously and released through a two-flop ``reset_sync`` in their own
domain. Every other flop uses a synchronous reset where it needs one and none
where it holds data, because ASAP7 has no scan flop with an asynchronous
reset. The TAP state and instruction registers and the BIST start request
keep an asynchronous ``trst_n`` so the TAP works without ``clk``, and they
stay out of the scan chains together with the reset synchronizers. In
``test_mode`` each synchronizer passes its reset port straight through, so
the tester controls it.

Every ready and every outgoing valid is gated by its domain's synchronized
reset, which falls at once on assertion. ``rst_n`` must be asserted only
together with the resets of the LSU and L2 ports that face the block,
because both sides forget outstanding requests. The interface document
lists what each reset alone does.

All APB outputs are pclk flops. ``apb_prdata`` and ``apb_pslverr`` are loaded
in the setup phase and in access cycles before the last, so zero wait states
are kept, and ``apb_pslverr`` is cleared after the last cycle of a transfer.

============ ============= =========== =================================== ========================================
Mode         ``test_mode`` ``scan_en`` Clocks                              Timed
============ ============= =========== =================================== ========================================
``func``     0             0           clk, pclk, tck                      Everything
``shift``    1             1           All three at 10 ns, one phase       Chains and lockup latches
``capture``  1             0           clk at speed                        Flop to flop through the functional logic
``bist``     0             0           clk at speed, BIST select held      Engine and collars to the macros
``tap``      0             0           tck at 40 ns, clk at speed          TAP ports and the TAP to BIST crossing
============ ============= =========== =================================== ========================================

Test
====

Scan
----

Every flop but those named above is a scan flop. The chains are stitched
after global placement, by the project's own script on the database,
because the stock scan replacement fails on ASAP7. There are 16 chains,
ordered by placement, with lengths within 1% of one another. A lockup latch
(``DLLx1``) sits wherever a chain passes from one clock domain to another.
ASAP7's ``SDFH`` scan flop has only an inverted output, so the chains invert
at every stage, and the shift test expects that.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all nine macros at once, followed by a mask
element on the five register files. The engine drives one address and data
to all nine wrappers and compares each macro's read data on its own, so a
failing macro sets its own bit in the map.

======= ================================================ ================ ======
Element Operations                                       Macros           Cycles
======= ================================================ ================ ======
M0      up (w0)                                          all nine         128
M1      up (r0, w1)                                      all nine         256
M2      up (r1, w0)                                      all nine         256
M3      down (r0, w1)                                    all nine         256
M4      down (r1, w0)                                    all nine         256
M5      up (r0)                                          all nine         128
M6      up (w1 under 0101..., r 0101..., w 1010...       five 1R1W        512
        under 1010..., r all ones)
======= ================================================ ================ ======

The mask element writes through each half of the bit mask in turn and reads
back after each, so a write enable stuck on or off in any bit of any of the
five masked macros fails. This matters most for the four staging data SRAMs,
whose byte masks carry every partial store.

On a start request the block holds ``lsu_st_ready`` and ``lsu_ld_ready`` low
and keeps taking fills until every MSHR has retired and every pipeline is
empty. ``l2_fill_ready`` falls as soon as the drained block is idle, the
engine takes the collars, and the fill port stays closed until the start
request has fallen again after the run. The run takes 1,792 operation cycles
plus a few to start, flush the read pipeline and report. The macro contents
are undefined afterwards. That is harmless because the staged flags and the
parked-entry valid bits live in flops and qualify every row that is read.

The start request is a four-phase handshake, held high by the TAP (a flop
with asynchronous ``trst_n``) until the core's acknowledge comes back. The
core leaves reset waiting for the request to be low, so a reset of either
side alone never starts a run. The core's synchronizer shows the TAP's real
level from the second ``clk`` edge after the core's reset is released. If
the request is high then and has not been seen low since, the engine runs
nothing. It raises done and the acknowledge at once, with fail set, an empty
macro map and a cycle count of 0, and it leaves the LSU ports and the fill
port open. The TAP drops the request as after any run. A run that finds a
fault always names a macro, so the TAP shows fail with an empty map as the
aborted bit (MBIST_STATUS bit 28), and no new signal crosses from ``clk`` to
``tck``.

TAP
---

The TAP has a 4-bit instruction register with IDCODE, BYPASS, MBIST_CTRL
and MBIST_STATUS. Their codes and fields are in the interface document,
section TAP.

Floorplan
=========

The core is a rectangle of 1.6:1 with the long edges north and south, sized
by the flow from the scan netlist's cell area and the nine macros at 46%
utilization. The utilization is low because the 576-bit pass-through bus is
wire-bound. The plan's estimate of about 7,500 um\ :sup:`2` of cells and
2,849 um\ :sup:`2` of macros (5 x 280.9 plus 4 x 361.2) gave a core of about
22,500 um\ :sup:`2`, or 190 x 119 um. Trial synthesis found far more cells
than that estimate (see Size), so the real core is larger, and the run
records give the die that the flow sized from it.

Synthesis and repair may use SLVT cells, but SLVT must stay within 28% of
cells, the specification's limit. Flops and clock buffers take LVT.

::

   north: lsu_wb lanes 0..31 west to east (M5), lsu_st and lsu_ld over the middle half (M7)
   +----------------------------------------------------------------------+
   | align 0-7    | align 8-15     | align 16-23    | align 24-31   |  wb registers
   |  [PL0]       |  [PL1]         |  [PL2]         |  [PL3]        |  parked-load SRAMs
   | APB, counters|  park_table, picker, merged-sector buffer, st/ld regs   | tex
   | TAP, BIST    |  mshr_file (CAM), miss_request                  | stage 1
   | tex stage 2  |  fill regs, fill_merge  [SD0][SD1][SD2][SD3][SM] | l1_wr regs
   +----------------------------------------------------------------------+
   south: l2_req (west half), l2_fill under the staging bank
   east: tex_in (upper half), l1_wr (lower half)    west: tex_out, APB, TAP, test

The macros are placed by the data flow. Each parked-load SRAM sits above the
eight lanes whose offsets it holds, so the lane selects stay local and only
the 256-bit merged sector is broadcast along the north band. The staging
bank stands on the south side in pairs that face each other across shared
pin channels, with the fill byte groups under their own SRAM and the
``l2_fill`` pins below them. The ``l1_wr`` registers sit at the east end of
the merge datapath, next to their pins.

The pass-through bus runs east to west on the horizontal layers (M4, M6)
with stage 1 at the east edge and stage 2 at the west edge, while the merge
to wakeup bus runs north on the vertical layers (M5, M7). The two cross at
right angles and do not compete for tracks.

Pins
----

Pins on the north and south edges use the vertical layers, and pins on the
east and west edges the horizontal ones. Each pin takes two tracks. The
spans are fractions of the core's edges, so the table gives them for the
plan's 190 x 119 um core, and a larger core only adds slots.

========== ======= ======================================== ===== ========================= =====
Edge       Layer   Ports                                    Pins  Span and pitch            Slots
========== ======= ======================================== ===== ========================= =====
North      M5      ``lsu_wb_*``                             1,090 190 um, 48 nm             1,979
North      M7      ``lsu_st_*``, ``lsu_ld_*``               606   middle 95 um, 64 nm       742
South      M5      ``l2_req_*``, ``l2_fill_*``              315   190 um, 48 nm             1,979
East       M4, M6  ``tex_in``                               576   upper 59.5 um             1,085
East       M4, M6  ``l1_wr_*``                              365   lower 52 um               948
West       M4, M6  ``tex_out``                              576   lower 52 um               948
West       M4, M6  clocks, resets, TAP, APB, test           124   upper 57 um               1,040
========== ======= ======================================== ===== ========================= =====

East and west pins alternate between M4 (48 nm pitch) and M6 (64 nm pitch).
The load pins run west to east in lane groups like the parked-load SRAMs
above them, the store pins in byte groups like the staging SRAMs, and each
``l2_fill_data`` byte group sits under the staging SRAM that stores it.

The north edge carries about 1,700 pins, which is why the writeback lanes
spread over the whole edge on M5 and the store and load ports use M7 over
the middle half.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry the main power straps. The
grid is built up from the rows:

========= ============================================================ ============
Layer     Straps                                                       Pitch
========= ============================================================ ============
M1, M2    Row rails, 18 nm                                             0.54 um
M5        VDD and VSS pairs, 0.408 um, also meeting the SRAMs' M4 bars 5.4 um
M6        VDD and VSS pairs, 0.288 um                                  5.4 um
M7        VDD and VSS pairs, 0.544 um                                  5.4 um
M8, M9    VDD and VSS pairs, 2 um, eight pairs to the bump pitch       6.25 um
========= ============================================================ ============

The rails reach M5 through via stacks of two cuts a level, so that their
pads on M3 cover two or three of its tracks rather than eleven; the full
arrays left the detailed router's last violations against those pads
(runs/run13.rst).

The straps take about 15% of the metal on M5, 11% on M6 and 20% on M7. M5
and M7 carry little signal wiring in this block (24% and 3.5% of their
capacity in run 9's global route, against 45% on M6), so they take the extra
metal. The SRAMs draw about 8 mW each and take it on their M4 bars from the
M5 straps that cross them, which is why M5 is wide over the whole core: the
staging SRAMs are only 8.4 um wide. An M5 pitch of 2.7 um (0.216 um straps)
crowded the SRAM channels with via stacks for the global router, and 0.408 um
straps at 5.4 um give about the same metal with half the stacks (runs/run10.rst).

The bumps are taken as a 50 um array over the block with VDD and VSS
alternating in a checkerboard, so each rail's nearest bump is about 71 um
away. The die origin is placed on that grid, and the M8 and M9 pairs repeat
eight times in a bump pitch, so every 16 um bump pad lies over two or three
straps of its own net. The straps are 2 um wide, the widest that the rules
allow, with 1.1 um between them. M8 and M9 have 0.4 ohm a square in
sign-off, and the first grid (1.6 um straps at a fifth of the pitch) spread
the current from the bumps too poorly: run 9 dropped 4.45% on VDD and 5.02% on
VSS. The macros are placed so that a VDD and a VSS bump sit over the staging
bank and over the parked-load row, the two hottest areas. Each bump is given
to sign-off as source points spread across its pad on the M9 straps. The
limit is 2.4% (see Budgets). The present grid was chosen from trials on run
9's layout (``runs/power_grid.rst``), where it read 1.7% on both rails. Run
19, the run that signs the design off, meets the limit on both rails (the
integration note, section Power and IR drop, gives the figures).

Budgets
=======

Logic time per cycle
--------------------

Every flop is a scan flop, so we take ``SDFHx1`` from the slow-corner
Liberty: 97 to 99 ps from clock to output at 20 ps of clock slew and 2.9 fF,
and 36 ps of setup for a rising D at 20 ps slews. With the 943 ps period,
28 ps of uncertainty and a 5% late derate on the data path, the logic time
between two flops is

  (943 - 28 - 36) / 1.05 - 100 = 737 ps.

The plan's first figure of about 750 ps assumed 20 ps of setup, which is the
non-scan ``DFFHQNx1``.

Port figures
------------

The budgets are input or output delays at the pins. What is left inside the
block is counted from the mean clock arrival, with 30 ps of spread among the
port registers:

* input: (943 - 28 - 30 - budget - 36) / 1.05
* output: (943 - 28 - 30 - budget) / 1.05 - 100

============================== ======= ======= ==========================================
Port                           Budget  Inside  Note
============================== ======= ======= ==========================================
``lsu_st_*``, ``lsu_ld_*`` in  380 ps  447 ps
``lsu_*`` out                  380 ps  381 ps
``l2_fill_*`` in               510 ps  323 ps
``l2_fill_ready`` out          510 ps  257 ps  Tightest, so its flop sits at the south edge
``l2_req_*`` out               470 ps  295 ps
``l2_req_ready`` in            470 ps  361 ps
``l1_wr_*`` out                330 ps  429 ps
``tex_in``                     425 ps  404 ps
``tex_out``                    425 ps  338 ps
APB in                         4 ns    5.6 ns
APB out                        4 ns    5.6 ns
TAP in                         16 ns   22.8 ns
``tap_tdo``                    16 ns   3.7 ns  Launched on the falling edge of ``tck``
============================== ======= ======= ==========================================

Every port has a register next to its pins, and no clock gate takes its
enable from a port, so each figure covers only the wire from pin to
register and the register itself.

Datapath cycles
---------------

========================== ==================================================== ===========
Path                       Content                                              Estimate
========================== ==================================================== ===========
F1, staging read address   F1 register, row select, collar multiplexer, 50 ps   about 300 ps
                           macro setup
F2, merge                  240 ps access, byte merge under the valid mask,      below 540 ps
                           wire across the staging bank
F3, wakeup compare         7-bit broadcast to 128 comparators, set ready flops  about 450 ps
F3+1, pick                 ready, 128-way round-robin grant, clear and index    about 600 ps
F3+3, alignment            240 ps access, buffer select, five-stage byte        about 550 ps
                           rotator, extension, wire to the north register
========================== ==================================================== ===========

All fit in 737 ps. The forwarding multiplexer sits in F1, beside the short
address path, so F2 keeps only the merge (the earlier estimate of 540 ps
included both). The SRAM figures rest on the typical-only view and are
estimates. Doing the compare and the pick in one cycle, as first planned,
would take about 1,030 ps, which is why they are split.

Fill latency
------------

A fill is accepted at edge m, is in F1 in cycle m and leaves on ``l1_wr_*``
in cycle m+3. The testbench measures 3 cycles in every run. The limit is 5
cycles, so two cycles are left for the BIST collars or a repair of the SRAM
read path.

BIST cycles
-----------

March C- is 10 operations per word, 1,280 cycles for 128 words, and the mask
element adds 4 per word, 512 cycles. With the start, the drain check of an
idle block and the flush of the read pipeline, a run takes 1,800 cycles from
the synchronized request (the testbench figure ``bist_cycles``), against the
limit of 5,000 on the routed netlist. Started under traffic, the run also
counts the drain, 1,911 cycles in the testbench's run ``test=bist``.

Power
-----

============================== ======================================================= ===========
Part                           Basis                                                   Estimate
============================== ======================================================= ===========
SRAMs                          9 x 3.5 mW, as required                                 31.5 mW
Clock to flops                 about 14,000 flops x 0.8 fJ per cycle x 1.06 GHz        12 mW
Clock tree                     buffers and wire, about half of the above               6 mW
Data                           256-bit store, fill and merge paths, 1,024-bit          10 to 16 mW
                               writeback and the texture bus at full rate
Total                                                                                  60 to 66 mW
============================== ======================================================= ===========

On the plan's core of 0.0226 mm\ :sup:`2` that is about 2.7 to 2.9
W/mm\ :sup:`2`, with the staging bank hotter than the average. These are the
plan's estimates. The routed figures, with the workload run's activity, are
in the integration note.

IR drop
-------

The requirement is 3% per rail at 1.25 times the power of full-rate stores
and fills with wakeups. Static drop scales with current, so at the workload's
own power the limit is 3% / 1.25 = 2.4%, and that is the figure sign-off
holds. At 0.63 V and about 66 mW the current is about 105 mA per rail and
2.4% is 15 mV. The block is one level with no parent grid counted here. When
it is placed under a compute unit, the integrator's share of the drop adds
to ours, and the limit is then shared out between the levels.

Size
----

Trial synthesis at ``NUM_MSHR`` = 32 gave 75,000 to 95,000 cells, against the
plan's 50,000. With the hierarchy kept it gave about 75,500 ASAP7 cells:

============================ ============
Part                         Cells
============================ ============
``writeback_align``          20,900
``mshr_file``                17,600
``park_table``               12,300
Each other core unit         below 4,000
Infrastructure               9,300
Total                        about 75,500
============================ ============

The alignment network is the largest part, at more than a quarter of the
block against the plan's fifth, and the MSHR file with its two 41-bit lookups
over every entry comes next. Only the MSHR file, the parked-load count per
MSHR in ``park_table`` and the request bits of ``miss_request`` scale with
``NUM_MSHR``, so a smaller file saves only part of the excess. The block is
built with 24, the accepted size nearest the plan, and the run records give
its cell count after synthesis.

Reference model
===============

The transaction-level model in ``model/reference.py`` states the outcomes at
the ports in Python, one event at a time in the order the events take effect
inside the block: stores stage or go late, fills merge and write L1, parked
loads are answered or replayed, and lines retire after the hold. It writes
the lane-alignment cases that the testbench reads (a store, a load of the
same sector, and the merged sector and answer the model expects), through
``model/make_cases.py``. The testbench checks all other traffic with its own
scoreboard against the interface document. Cycle timing, the skids and the
shared parked-load port are left to the testbench.

Protocol models
===============

The ordering of stores, fills, loads and retirement is the main job of the
block, so it is model-checked in Murphi with two small models, described in
full in the protocol model document. The message model follows each request
as atomic steps with free delays between them. The pipeline model steps the
store, load, fill and wakeup pipelines one clock at a time with their
registers, stalls and bypasses. Both run at two MSHRs, two lines of two
sectors, two parked entries and one buffer entry, with one byte position per
sector and small L1 and L2 images. They check that no line has two MSHRs,
that every store reaches L1 exactly once and nothing older overwrites newer,
the data every load returns, that every load is answered once, and that from
every state every request can complete. ``make model`` runs them outside CI:

================ ======================================== ========== ==========
Run              Configuration                            States     Check time
================ ======================================== ========== ==========
messages         as written                               2,753,066  198 s
messages_reset   one core reset, one store                138,038    7 s
pipeline         as written                               1,047,982  52 s
pipeline_stall   one parked entry, four loads, one store  1,140,725  85 s
================ ======================================== ========== ==========

Every run reports no error. Each design rule is a constant of the models,
and switching one off brings back its review case as a counterexample (O1,
O2, O3, L3, L4 and the second review's cases 1 to 4), which ``make -C model
traces`` replays. The plan as first written fails on case 2 in the message
model and on case 4 in the pipeline model.

Writing the models settled these rules, which the RTL keeps:

* A load that waits in L2 without an MSHR compares again every cycle, and
  when its line appears it takes the sector's state as a lookup would, so a
  merged sector means a replay.
* Requests in the port registers, not only in the skids, hold their line.
* The hold restarts when the ``l1_wr_*`` register is loaded, one cycle
  before the array write, because a hold counted from the write lets an
  entry retire at the edge that writes its fill.
* A merged sector returns to idle only after the compare with the waiting
  requests, and L1 keeping a line for the hold alone does not cover a late
  store that waited in the block.
* One late-store register, one allocation per cycle, and woken loads ahead
  of replays on the writeback register.

The RTL differs from the models in five places, and these variants are
covered by the testbench alone:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point
     - Models
     - RTL
   * - Late store or replay
     - Decided at S1 or L1, and stores whose S2 falls in F1 or F2 are
       forwarded
     - Decided at S2 or L2 from that cycle's state, so only S2 = F1 is
       forwarded
   * - A store that waited past the hold
     - L1 passes a late store for a sector it no longer holds on to L2
     - Late only while ``LATE_WAIT`` + 6 cycles of the hold are left,
       otherwise the sector is requested again, and L1 takes only the dirty
       bytes of a fill to a sector it holds
   * - Requests that keep a line
     - Only stale ones (looked up before the line's last L1 write)
     - Every request in the six registers ahead of the lookup result, with
       the ports closed after more than eight blocked checks to break the
       replay livelock the models found with this choice
   * - Retire and return to idle
     - Wait until no parked load or answer in flight refers to the MSHR
     - Do not wait for parked loads, because a load parks only on a
       requested or closed sector and a woken load needs only its buffer
       entry
   * - Allocation order
     - Stores first
     - Store and load alternate when both wait

The message model also found that a small ``MSHR_LIMIT`` deadlocks. Stale
misses that wait behind a store that needs an MSHR each hold their line's
MSHR, and the skid and port register of the two paths can hold four such
lines. With ``MSHR_LIMIT`` at 4 or less every MSHR can be held that way and
nothing retires. The models require ``MSHR_LIMIT`` above that count, and the
register clamps a write of 0 to 4 to 5 (``rtl/apb_regs.sv``, ``MSHR_LIMIT_MIN``).

The models leave out byte masks (one byte position per sector, no mask-0
stores), an allocation wait in the pipeline model (two MSHRs for two lines),
``l2_req_ready`` low and delayed requests in the pipeline model, the
picker's fairness, L1's own ordering of write-backs against later L2 reads,
resets of ``presetn`` and ``trst_n``, BIST, limit changes under traffic, the
texture bus and the alignment network. The timers are scaled down in the
pipeline model (``RETIRE_HOLD`` 3, ``LSU_DEPTH`` 2, ``LATE_WAIT`` 1,
``PARK_AGE`` 1), keeping ``RETIRE_HOLD`` above ``LSU_DEPTH``.
