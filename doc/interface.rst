=========================
Sebastopol-MSHR interface
=========================

Sebastopol-MSHR sits beside the L1 data array of one compute unit. The LSU
hands it the stores and loads that missed in L1, L2 returns the missing
sectors, and the block writes merged sectors into the L1 array and answers
the parked loads on the LSU's writeback port. This document gives what is
seen at the ports and registers. The internals are in the specification.

The block is built with ``NUM_MSHR`` = 24 MSHRs, and the ``ID`` register
reports the number. Addresses are byte addresses of 48 bits. A line is 128
bytes and is named by its address bits [47:7] (41 bits). A sector is 32
bytes, numbered 0 to 3 within its line. Byte ``k`` of a 256-bit data field is
bits ``[8k+7:8k]``, and bit ``k`` of a 32-bit mask belongs to byte ``k``.

Clocks and cycles
=================

The block has three clocks, each asynchronous to the other two:

========  ==========  ===========================================
Clock     Period      Ports
========  ==========  ===========================================
``clk``   0.943 ns    LSU, L2, L1 write, texture bus, test
``pclk``  10 ns       APB
``tck``   40 ns       TAP
========  ==========  ===========================================

In scan shift all three run at 10 ns from one source. In this document a
transfer "at edge n" happens on rising edge n of its clock, and "cycle n" is
the clock period that begins with edge n. A register loaded at edge n drives
its output during cycle n.

Ports
=====

Every output is driven from a flop of its clock domain (``tap_tdo`` from one
clocked on the falling edge of ``tck``), except ``scan_out``, which the scan
chains drive once they are stitched. Every ready is a flop gated only by the
synchronized reset, so it never depends on the valid of the same cycle.

Clocks and resets
-----------------

============  ===  =====  ======  ==================================================
Port          Dir  Width  Clock   Meaning
============  ===  =====  ======  ==================================================
``clk``       in   1              Core clock
``rst_n``     in   1      async   Core reset, active low
``pclk``      in   1              APB clock
``presetn``   in   1      async   APB reset, active low
``tck``       in   1              TAP clock
``trst_n``    in   1      async   TAP reset, active low
============  ===  =====  ======  ==================================================

Store in (north edge)
---------------------

================== === ===== ===== ============================================================
Port               Dir Width Clock Meaning
================== === ===== ===== ============================================================
``lsu_st_valid``   in  1     clk   A store sector is presented
``lsu_st_ready``   out 1     clk   The block can take a store at this edge
``lsu_st_line``    in  41    clk   Line address, byte address [47:7]
``lsu_st_sector``  in  2     clk   Sector within the line
``lsu_st_data``    in  256   clk   Store data, byte ``k`` in ``[8k+7:8k]``
``lsu_st_mask``    in  32    clk   Byte mask, bit ``k`` writes byte ``k``
``lsu_st_idle``    out 1     clk   No accepted store is pending in the block (see Stores)
================== === ===== ===== ============================================================

Load in (north edge)
--------------------

====================== === ===== ===== ============================================================
Port                   Dir Width Clock Meaning
====================== === ===== ===== ============================================================
``lsu_ld_valid``       in  1     clk   A load is presented
``lsu_ld_ready``       out 1     clk   The block can take a load at this edge
``lsu_ld_line``        in  41    clk   Line address
``lsu_ld_sector``      in  2     clk   Sector within the line
``lsu_ld_lane_valid``  in  32    clk   Lanes that take part
``lsu_ld_offset``      in  160   clk   Byte offset of lane ``i`` in the sector, ``[5i+4:5i]``
``lsu_ld_size``        in  2     clk   0: 1 byte, 1: 2 bytes, 2 and 3: 4 bytes
``lsu_ld_signed``      in  1     clk   Sign-extend 1- and 2-byte loads
``lsu_ld_tag``         in  32    clk   Register tag, returned unchanged
====================== === ===== ===== ============================================================

Load response (north edge)
--------------------------

====================== === ===== ===== ============================================================
Port                   Dir Width Clock Meaning
====================== === ===== ===== ============================================================
``lsu_wb_valid``       out 1     clk   A response is presented, at most one per cycle, no ready
``lsu_wb_replay``      out 1     clk   With valid, the load must be reissued
``lsu_wb_lane_valid``  out 32    clk   The load's lane_valid, zero on a replay
``lsu_wb_data``        out 1024  clk   Lane ``i`` in ``[32i+31:32i]``, zero for lanes not valid
``lsu_wb_tag``         out 32    clk   The load's tag
====================== === ===== ===== ============================================================

Miss request (south edge)
-------------------------

==================== === ===== ===== ============================================================
Port                 Dir Width Clock Meaning
==================== === ===== ===== ============================================================
``l2_req_valid``     out 1     clk   A sector request is presented
``l2_req_ready``     in  1     clk   L2 can take the request at this edge
``l2_req_line``      out 41    clk   Line address
``l2_req_sector``    out 2     clk   Sector
``l2_req_id``        out 5     clk   MSHR index, 0 to ``NUM_MSHR`` - 1, returned with the fill
==================== === ===== ===== ============================================================

Fill (south edge)
-----------------

==================== === ===== ===== ============================================================
Port                 Dir Width Clock Meaning
==================== === ===== ===== ============================================================
``l2_fill_valid``    in  1     clk   A fill sector is presented
``l2_fill_ready``    out 1     clk   The block can take the fill at this edge
``l2_fill_id``       in  5     clk   The request's ``l2_req_id``
``l2_fill_sector``   in  2     clk   The request's sector
``l2_fill_data``     in  256   clk   Sector data from L2
==================== === ===== ===== ============================================================

L1 array write (east edge)
--------------------------

==================== === ===== ===== ============================================================
Port                 Dir Width Clock Meaning
==================== === ===== ===== ============================================================
``l1_wr_valid``      out 1     clk   A sector write is presented, no ready
``l1_wr_line``       out 41    clk   Line address
``l1_wr_sector``     out 2     clk   Sector
``l1_wr_data``       out 256   clk   Data
``l1_wr_byte_en``    out 32    clk   All ones for a fill, the store mask for a late store
``l1_wr_dirty``      out 32    clk   Bytes written by stores: the staged mask for a fill, the store mask for a late store
``l1_wr_fill``       out 1     clk   1 for a merged fill, 0 for a late store
==================== === ===== ===== ============================================================

What L1 does with each kind of write is given under Retirement and the L1
line.

Texture bus (pass-through)
--------------------------

============= === ===== ===== ==================================================================
Port          Dir Width Clock Meaning
============= === ===== ===== ==================================================================
``tex_in``    in  576   clk   Bus from the texture unit (east edge), bit 575 is its valid bit
``tex_out``   out 576   clk   ``tex_in`` two cycles later, bits [574:0] held while valid is 0 (west edge)
============= === ===== ===== ==================================================================

APB (west edge)
---------------

================ === ===== ===== ================================================================
Port             Dir Width Clock Meaning
================ === ===== ===== ================================================================
``apb_psel``     in  1     pclk  Select
``apb_penable``  in  1     pclk  Access phase
``apb_pwrite``   in  1     pclk  Write
``apb_paddr``    in  12    pclk  Byte address, word aligned
``apb_pwdata``   in  32    pclk  Write data
``apb_prdata``   out 32    pclk  Read data
``apb_pready``   out 1     pclk  1 outside reset (no wait states), 0 until ``presetn`` is released
``apb_pslverr``  out 1     pclk  1 in the access phase of a transfer outside the register map
================ === ===== ===== ================================================================

TAP and test (west edge)
------------------------

============== === ===== ============ ============================================================
Port           Dir Width Clock        Meaning
============== === ===== ============ ============================================================
``tap_tms``    in  1     tck rise     Test mode select
``tap_tdi``    in  1     tck rise     Test data in
``tap_tdo``    out 1     tck fall     Test data out
``test_mode``  in  1     static       1 in scan shift and capture, 0 otherwise
``scan_en``    in  1     clk          1 in scan shift
``scan_in``    in  16    clk          Chain inputs
``scan_out``   out 16    clk          Chain outputs
============== === ===== ============ ============================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is don't-care. The chains exist only after scan insertion. In the
netlist each ``scan_out`` bit is the end of its chain gated by ``test_mode``,
so it carries chain data while ``test_mode`` is 1 and is 0 otherwise. In the
RTL ``scan_in`` is unused and ``scan_out`` is 0.

Handshakes
==========

On the ``lsu_st_``, ``lsu_ld_``, ``l2_req_`` and ``l2_fill_`` interfaces a
transfer happens at a rising edge of ``clk`` at which valid and ready are both
high. Once a sender raises valid it must hold valid and its payload unchanged
until the transfer. Ready may rise and fall at any time without a transfer,
and no ready of the block depends on the valid of the same cycle, so a sender
may wait for ready before raising valid. The LSU must do so for a miss whose
lookup could go stale while it waits (see Rules for the LSU and L1). The
block obeys the same rules as the sender on ``l2_req_``, and raises
``l2_req_valid`` without waiting for ready.

The writeback and the L1 write have no ready. The LSU reserves its register
file write port for every cycle, and L1 takes every write.

Stores
======

A store writes the bytes of its mask into its sector. The block takes one
store per cycle, sustained, as long as MSHRs are free, and loses a cycle when
a store and a load need a new MSHR at once (see Backpressure).

For every accepted store the masked bytes reach the L1 array exactly once.
They go either into a merged fill of the sector or, when the store comes too
late for the merge, into a late store write (``l1_wr_fill`` = 0,
``l1_wr_byte_en`` = ``l1_wr_dirty`` = the mask) that follows the fill's own
write. In both cases L1 ends up with the store's bytes over the fill's bytes.

The store's lookup decides what happens:

* Line without an MSHR: the lowest free MSHR index is allocated, the sector
  is requested from L2 and the store is staged.
* Sector idle: the sector is requested and the store is staged.
* Sector requested, its fill not yet past the staging read: the store is
  staged, or forwarded into the merge (see Collisions).
* Sector closed (its fill has passed the staging read but is not merged
  yet): late store write.
* Sector merged: late store write while enough of the line's hold is left,
  otherwise the sector is requested again and the store is staged, once no
  late store of the line waits for the L1 port (see Retirement and the L1
  line).

A store with mask 0 behaves like any other store and only allocates or
requests. A late store with mask 0 still takes an ``l1_wr_*`` cycle, with
byte enable and dirty 0. An MSHR is allocated only while fewer than
``MSHR_LIMIT`` are in use, so no index at or above ``MSHR_LIMIT`` is ever
allocated from an idle block. A store that needs a new MSHR when none may be
allocated waits inside the block, and ``lsu_st_ready`` falls once the stores
behind it fill the skid.

``lsu_st_idle`` is high in cycle n only when every store accepted at edge n
or earlier has been written into staging or presented on ``l1_wr_*``, and
every sector that a store has requested again has had its fill presented on
``l1_wr_*``. A store accepted at edge n makes it low in cycle n. A store
that is staged at once writes staging at edge n+2, and ``lsu_st_idle`` is
high again in cycle n+2 if nothing else is pending. After a late store, or
after the fill of a sector that a store requested again, it is high again in
the cycle after that write is on ``l1_wr_*``, if nothing else is pending.

Example. A store accepted at edge 20 is in S2 in cycle 21 and writes staging
at edge 22. With no other store in the block, ``lsu_st_idle`` is low in
cycles 20 and 21 and high from cycle 22, so the LSU samples it high at edge
23 and may present an access to the same bytes in cycle 23.

Loads
=====

A load reads one to four bytes per valid lane from one sector. It parks in
one of 128 entries until its sector has been merged, and is then answered.

* Line without an MSHR: an MSHR is allocated as for a store, the sector is
  requested and the load parks in the next cycle.
* Sector idle: it is requested and the load parks.
* Sector requested or closed: the load parks.
* Sector merged, or requested again by a store and not yet merged again:
  replay.

A parked load is answered with ``lsu_wb_valid`` = 1, ``lsu_wb_replay`` = 0,
its tag and lane_valid, and the data of each valid lane. For lane ``i`` with
offset ``o`` and ``n`` bytes (1, 2 or 4 by size) the lane data holds bytes
``(o + k) mod 32`` of the merged sector for ``k = 0 .. n-1``, little-endian,
zero-extended, or sign-extended when ``lsu_ld_signed`` is 1 and ``n`` is 1 or 2.
A parked load can still be answered with a replay when the merged data has
no entry in the block's merged-sector buffer at the time it is picked. This
happens when the four entries are all held by earlier fills whose loads are
still being answered.

Example. A lane with offset 30, size 1 (2 bytes) and signed set reads bytes
30 and 31 of the sector. With byte 30 = ``0x34`` and byte 31 = ``0x92`` the
lane returns ``0xFFFF9234``. With offset 31 and size 2 it reads bytes 31, 0,
1 and 2.

A replay carries the tag, zero lane_valid and zero data. The LSU must reissue
the load. The block replays a load only when its sector has been merged at
least once, so a reissued load hits in L1 unless L1 has lost the line (see
Eviction).

Every accepted load gets exactly one response. Responses leave in any order,
and wakeups take the writeback port before replays. Parking and wakeup share
one access per cycle to the parked-load memories, and a load that allocates
an MSHR spends one more cycle in L2. Loads that all park and wake therefore
sustain at least one load every two cycles, plus one cycle for each load that
allocates an MSHR. When every eighth load allocates, for example, eight loads
take at most 17 cycles.

Backpressure
============

Each of the two LSU ports has a port register and a one-entry skid, and its
ready falls once the skid is full. That happens when the pipeline behind it
stalls:

* a store in S2 or a load in L2 waits for an MSHR, or for one cycle when the
  other path takes the cycle's allocation, also when it then joins it
* a load that allocates an MSHR spends one more cycle in L2
* a late store waits for the late-store register
* a load waits for a free parked entry, for the parked-load port, or for
  the writeback register to send its replay.

Only one MSHR is allocated per cycle, and when both paths need one they take
turns.

Example. A store and a load to one new line are accepted at edge n, and the
allocation turn is the load's. The store joins the load's MSHR and is staged
a cycle later. A store to another sector of that line, accepted at edge n+1,
then sends its request in cycle n+6 (not n+5), and ``lsu_st_idle`` is high
from cycle n+4 (not n+3). In the same way, a load of a merged sector
accepted at edge n, one edge after a load that allocates, replays in cycle
n+3 instead of n+2.

Both readys also fall from a BIST start until the start request has fallen
again (see BIST access), and while a line that is due to retire is held
back again and again by new misses to it (see Retirement and the L1 line).
``l2_fill_ready`` falls only in reset, for single cycles given to late
stores, and around a BIST run, from the cycle the drained block is idle
until the start request has fallen.

Latency
=======

The figures below hold when nothing stalls. They are given to help read
waveforms, and the order of responses stays free.

============================================================== ===================================
Event                                                          Cycle
============================================================== ===================================
Store accepted at edge n writes staging                        at edge n+2
``lsu_st_idle`` after that store                               low in cycle n, high from cycle n+2
Request for the sector of a store or a load accepted at edge n on ``l2_req_*`` in cycle n+4
Fill accepted at edge m appears on ``l1_wr_*``                 cycle m+3 (limit m+5)
A load woken by that fill appears on ``lsu_wb_*``              cycle m+6
Load accepted at edge n on a merged sector replays             cycle n+2
Late store leaving S2 in cycle s, L1 port free                 on ``l1_wr_*`` in cycle s+2
Late store leaving S2 in cycle s on ``l1_wr_*``                by cycle s + ``LATE_WAIT`` + 6
============================================================== ===================================

Misses to L2
============

One request is sent each time a sector leaves idle, and each time a store
requests a merged sector again. ``l2_req_id`` is the MSHR index and
``l2_req_line`` the MSHR's line. Requests wait without loss while
``l2_req_ready`` is low, and their order is free.

L2 must answer each request with exactly one fill carrying the request's id
and sector, in any order, after the request's transfer. A fill whose
``(id, sector)`` is not in the requested state is accepted, dropped and
counted as a stray fill, with no L1 write. That includes every fill with an
id of ``NUM_MSHR`` (24) or more.

Fills and L1 writes
===================

A fill for a requested sector is merged byte by byte with the staged bytes
(staged bytes win), and is written to L1 with ``l1_wr_fill`` = 1,
``l1_wr_byte_en`` all ones and ``l1_wr_dirty`` set to the bytes staged by
stores. A fill accepted at edge m is presented on ``l1_wr_*`` in cycle m+3,
against a limit of cycle m+5, and the sector is merged from then on.

``l2_fill_ready`` is high except at the times listed under Backpressure.
Merged fills take the L1 write port first, and late stores use the cycles
that fills leave free.

Retirement and the L1 line
==========================

Each MSHR keeps a hold counter for its line. The counter is loaded with
``RETIRE_HOLD`` at allocation and for every ``l1_wr_*`` write to any sector
of the line, so that it reads ``RETIRE_HOLD`` in the cycle of the write, and
it then counts down by one per cycle to 0.

A merged sector returns to idle, and an MSHR with no requested or closed
sector is freed, once all of the following hold:

* the hold counter is 0
* no late store for the line waits for the L1 write port
* no accepted store or load for the line waits in a skid, a port register,
  S2 or L2.

Parked loads need no rule of their own. A load parks only on a requested or
closed sector, which keeps the MSHR, and a woken load needs only its merged
data. Lines whose counter is 0 are checked one per cycle, in turn. When a
line is found held back by requests in the block more than eight times, the
block drops both LSU readys until the line has retired, returned its merged
sectors to idle or stopped being due, so a stream of retries cannot keep it
alive. A miss to the line after that requests the sector again, or allocates
a new MSHR.

A store to a merged sector
--------------------------

A late store must land in L1 while L1 is still bound to hold the sector. It
reaches ``l1_wr_*`` at most ``LATE_WAIT`` + 6 cycles after the cycle in
which it leaves S2, so the store's action in S2 depends on the hold counter.
The test in S2 and the wait use the same ``LATE_WAIT``, the value that the
core held two cycles before the store leaves S2, so a new value that reaches
the core while a late store waits does not change that store's wait.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sector state seen in S2
     - Action
   * - Idle
     - Request the sector, stage the store
   * - Requested
     - Stage the store
   * - Closed (fill past the staging read, not merged yet)
     - Late store, behind the fill's own L1 write
   * - Merged, counter at least ``LATE_WAIT`` + 6 and not 0 at any time
       since the sector merged
     - Late store
   * - Merged, counter below ``LATE_WAIT`` + 6 or 0 at some time since the
       sector merged, no late store of the line waiting
     - Request the sector again, stage the store as for an idle sector
   * - Merged, counter below ``LATE_WAIT`` + 6 or 0 at some time since the
       sector merged, a late store of the line waiting for the L1 port
     - Wait in S2 until that late store is on ``l1_wr_*``

The test is made again in every cycle a store waits in S2, so a late store's
write always lands at most ``RETIRE_HOLD`` cycles after the line's previous
L1 write. A store that would request its sector again waits while an older
late store of its line is queued, because the fill of its request would
otherwise reach L1 ahead of that older store. While a sector requested again
waits for its fill, loads of it get replays and ``lsu_st_idle`` stays low.
The request for it never leaves earlier than ``RETIRE_HOLD`` -
(``LATE_WAIT`` + 6) cycles after the line's last L1 write (11 cycles at the
smallest hold of 32 and the largest wait of 15), so L1 may still hold the
sector when its fill is written.

Rules for the LSU and L1
------------------------

* The LSU presents a miss within ``LSU_DEPTH`` = 8 cycles of its L1 tag
  lookup. A miss that ready has held back longer is looked up again before it
  is presented. ``RETIRE_HOLD`` is never below 32, so a miss that looked up L1
  before the line was written still finds the MSHR and does not allocate the
  line again. Because valid cannot be withdrawn, the LSU raises valid for a
  miss only when ready is high, or when nothing else for that line is
  outstanding in the block or the LSU, so that the lookup cannot go stale
  while valid waits.
* L1 keeps every sector of a line until ``RETIRE_HOLD`` cycles have passed
  since the last ``l1_wr`` write to any sector of that line. After a last
  write in cycle w it may drop the line from cycle w + ``RETIRE_HOLD`` + 1
  on. When ``RETIRE_HOLD`` is changed, L1 keeps to the largest value in force
  since that write. From an APB write of ``RETIRE_HOLD`` until ``STATUS[0]``
  reads 0 after it, both the old and the new value are in force. An L1 that
  keeps every line written in cycle w until cycle w + 256 meets this for
  every setting.
* A fill write (``l1_wr_fill`` = 1) to a sector that L1 still holds valid
  writes only the bytes under ``l1_wr_dirty``. To a sector it does not hold,
  it writes all bytes. A late store writes the bytes under ``l1_wr_byte_en``
  and always finds its sector held.

Ordering
========

A parked load returns its sector as merged at its fill, with every store
staged before the fill, older or younger than the load. The block keeps no
order between the store and load paths, so the LSU orders one warp's
accesses to the same bytes:

* The LSU holds a later access of one warp (load or store, L1 hit or miss)
  to bytes of a store that is still pending in the block, until it has
  sampled ``lsu_st_idle`` high at an edge after that store's transfer. While
  it holds such an access it presents no new store, so ``lsu_st_idle`` rises
  once the stores already accepted have drained. A later store is held too,
  because a store that hits in L1 would otherwise be overwritten by the
  pending store's merge or late write.
* A store after a load of the same bytes: when the load must return the old
  bytes, the LSU holds the store until the load's response.

Collisions
==========

The tables below give the outcome wherever two requests can meet on one
address or resource. Stage names are those of the specification (store S1
and S2, load L1 and L2, fill F1 to F4). Without stalls a store accepted at
edge n is in S2 in cycle n+1, a load accepted at edge n is in L2 in cycle
n+1, and a fill accepted at edge m is in F1 in cycle m and in F3 in cycle
m+2.

Store and fill on one sector
----------------------------

A store reads its sector's state in S2, and the fill closes the sector at
the end of F1. The offset is the cycle of the store's S2 less the cycle of
the fill's F1. With no stalls it is the store's transfer edge less the
fill's transfer edge, plus one.

=========== ============================================== ====================================================
S2 - F1     What happens                                   L1 writes
=========== ============================================== ====================================================
-1 or less  Staged before the fill reads staging           Fill write contains the store's bytes, dirty
0           Staged at the read edge and forwarded          Fill write contains the store's bytes, dirty
+1, +2      Sector closed, late store                      Fill write without the store, then the late store
+3 or more  Sector merged, late store or a new request     As for a store to a merged sector (see Retirement
            by the hold counter                            and the L1 line)
=========== ============================================== ====================================================

At offset +3 the counter has just been loaded with ``RETIRE_HOLD``, which is
at least 32, so a store that arrives just after its sector's fill is always a
late store.

Example. A fill accepted at edge 40 reads staging in cycle 40. A store
accepted at edge 39 has S2 in cycle 40 (offset 0), writes staging at edge 41
and is forwarded into the fill, which is written to L1 in cycle 43. A store
accepted at edge 40 has S2 in cycle 41 (offset +1) and becomes a late store,
written to L1 in cycle 44 at the earliest.

Of two stores to the same bytes the younger always wins. A store staged
before F1 and one forwarded in F1 are merged in order, and late stores are
written in their order of acceptance.

Load and fill on one sector
---------------------------

The offset is the cycle in which the load's park write happens, less the
fill's F3 (the cycle in which the sector becomes merged). Without stalls the
park write is in L2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Park write in F1 or earlier
     - Parked and woken by the update in F3. Answered with data when the fill
       took a merged-sector buffer entry, otherwise with a replay
   * - Park write in F2 or F3
     - Parked and woken (in F3 itself, in the same cycle). Answered with data
       only when another load of the same MSHR was parked by F1, so that the
       fill took a buffer entry, otherwise with a replay
   * - Load in its port register (L1) in F3
     - Replay
   * - Load in L2 in F3 with its park write held
     - Replay
   * - Lookup after F3
     - Replay (sector merged)

The fill takes a buffer entry in F2 when its MSHR has at least one parked
load (on any sector) and one of the four entries is free. An entry stays
taken until every load woken by its fill has been picked.

Other meetings
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Retire and a new miss to the line
     - A miss accepted before the MSHR frees merges with it and keeps it. A
       miss accepted after allocates again. Which one a miss accepted in the
       freeing cycle gets is free.
   * - Park write and wakeup on the parked-load port
     - The wakeup read goes first. A park write that has lost the port
       ``PARK_AGE`` cycles in a row stops the picker for one cycle and takes
       the port, so it waits at most ``PARK_AGE`` + 1 cycles. The load
       pipeline stalls while the park write waits.
   * - Late store and fill on the L1 write port
     - The merged fill goes first. A late store waits in a one-entry
       register and takes a cycle without a fill. When it has waited
       ``LATE_WAIT`` cycles (the value under which it left S2),
       ``l2_fill_ready`` drops for one cycle, and the free slot reaches the L1
       port four cycles later. A late store is always written after the fill
       of its own sector, and before the fill of any later request for it.
   * - Younger store and a parked load
     - The load returns the younger store's bytes when the store was staged or
       forwarded before its sector's fill (see Ordering).
   * - Store and load on the same new line in one cycle
     - They share one MSHR. A request waiting for an MSHR compares with every
       line and with the allocation of the cycle, and merges when its line has
       appeared. The one that does not allocate joins and acts a cycle later
       (see Backpressure).
   * - Two requests for one requested sector
     - One L2 request, one fill, one L1 write of the merged sector.
   * - Store to a merged sector late in the hold
     - A second request and fill for the sector. L1 takes only the dirty
       bytes of that fill if it still holds the sector.
   * - L1 eviction of a live line
     - Not allowed within ``RETIRE_HOLD`` cycles of the line's last L1 write.
       After that, see Eviction.
   * - Fills for one MSHR
     - Any order, one per request.

Eviction
--------

If L1 evicts a line after the hold, a later miss to it fetches it again.
While a sector of the line is still merged in the block, a load that misses
in L1 on it gets a replay, and a store requests it again and is staged. The
sector returns to idle when the line's turn in the retire check comes,
within about ``NUM_MSHR`` cycles of the hold running out. Requests for the
line in the block can hold it back, but only eight times before the LSU
ports close for it. The next retry of the load then requests the sector from
L2.

Reset at the ports
==================

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. While a domain is in reset, every ready and every outgoing
valid of its ports is low, from the moment the reset is asserted until the
synchronizer releases it, so no port accepts or sends a transfer while the
logic behind it is in reset. The readys rise within 4 cycles of the port's
clock after the reset input rises. A request presented in the first cycle
after that waits for ready and is then taken normally.

=========== ============================================================================================
Reset alone What happens
=========== ============================================================================================
``rst_n``   All core state is lost: MSHRs, staged data, parked loads, pipelines, counters and the BIST
            engine. The LSU and L2 ports that face the block must be reset with it, because both sides
            forget outstanding requests. ``lsu_st_idle`` is high from the first ``clk`` edge in reset.
            The core uses the reset values of the limits until the next limits transfer lands. APB keeps
            working and the counters read 0 after the next snapshot. The TAP keeps working, and a BIST
            run in progress is reported as aborted (see BIST access). A finished run's status is lost.
            MBIST_STATUS reads 0 until the next run, or shows the aborted run if the start request is
            still high.
``presetn`` The APB registers return to their reset values, ``apb_pready`` is low until release, and the
            reset values reach the core with the next limits transfer. An APB transfer begun during the
            reset waits and completes after release. Core traffic is not disturbed.
``trst_n``  The TAP returns to Test-Logic-Reset with IDCODE selected, and the BIST start request falls
            at once. A BIST run in progress finishes and its status stays readable.
=========== ============================================================================================

The limits transfer repeats by itself, so after ``rst_n`` or ``presetn``
alone the core holds the APB registers' values (after ``presetn``, the reset
values) again within 16 ``pclk`` cycles of the release, with no write.

The texture pipeline has no reset and keeps passing the bus through during
any reset. ``tex_out`` follows ``tex_in`` two cycles later from power-up on,
and its bits [574:0] hold their value while the valid bit is 0.

Registers
=========

The registers sit on APB at the byte offsets below. An address with bits
[1:0] not zero is outside the map. Reads outside the map return 0 with
``apb_pslverr`` = 1, and writes there have no effect. Writes to read-only
registers are ignored without an error. Bits outside a field read 0.

========= =============== ====== ========================== ================================================================
Offset    Name            Access Reset                      Meaning
========= =============== ====== ========================== ================================================================
``0x000`` ``ID``          RO     0x5EB0_0100 + ``NUM_MSHR`` [31:16] part 0x5EB0, [15:8] version 1, [7:0] ``NUM_MSHR``
``0x004`` ``RETIRE_HOLD`` RW     64                         [7:0] cycles after a line's last L1 write before it retires
``0x008`` ``MSHR_LIMIT``  RW     ``NUM_MSHR``               [5:0] most MSHRs in use at once
``0x00C`` ``LATE_WAIT``   RW     4                          [3:0] cycles a late store waits before it takes a fill slot
``0x010`` ``PARK_AGE``    RW     4                          [3:0] cycles a park write waits behind wakeups
``0x014`` ``STATUS``      RO     1                          [0] limits transfer busy, [1] snapshot busy
``0x018`` ``SNAPSHOT``    WO     0                          Writing 1 to [0] copies every counter into its snapshot, reads 0
``0x100`` counters        RO     0                          Ten snapshot values at ``0x100 + 4k``, see below
========= =============== ====== ========================== ================================================================

``NUM_MSHR`` is 24 as built (24 to 32 are accepted), so ``ID`` reads
0x5EB0_0118 and ``MSHR_LIMIT`` resets to 24.

Only a field's bits are written, and the clamp applies to the field (0x100
written to ``RETIRE_HOLD`` reads back 32). Writes are clamped and read back
as clamped:

============== ============================ ===========================
Register       Written value                Stored and read back
============== ============================ ===========================
RETIRE_HOLD    0 to 31                      32 (the hardware minimum)
MSHR_LIMIT     0 to 4                       5
MSHR_LIMIT     above ``NUM_MSHR``           ``NUM_MSHR`` (24)
LATE_WAIT      0                            1
PARK_AGE       0                            1
============== ============================ ===========================

The minimum of 32 for ``RETIRE_HOLD`` covers the longest late-store reach
(``LATE_WAIT`` of 15 and 6 cycles more) and is well above ``LSU_DEPTH``. A
limit written on APB reaches the core within 16 ``pclk`` cycles, and
``STATUS[0]`` is high until every value written, or after ``presetn`` every
reset value, has reached the core. The transfer repeats by itself, so a
reset of either side alone needs no write (see Reset at the ports). Lowering
``MSHR_LIMIT`` below the number in use frees nothing. It only stops new
allocations until enough have retired.

``MSHR_LIMIT`` is clamped to 5 or more, since smaller values could stop the
block. The skids and port registers of the two LSU ports hold up to four
requests, each of which keeps its line's MSHR from retiring, and behind a
request that waits for an MSHR they never move on. With a limit of 4 or less
such requests can hold every MSHR, and the block stops. For example, with a
limit of 1, a store to line A that waits for the MSHR held by line X, and a
store to X behind it that missed before X's fill, nothing can move.

Event counters
--------------

The counters run on ``clk``, are cleared by ``rst_n``, count by one and wrap
at 32 bits. A write of 1 to ``SNAPSHOT`` copies all ten at once into snapshot
registers. ``STATUS[1]`` is high until the copy is complete, and the counter
addresses then read the snapshot. They read 0 before the first snapshot and
while a copy is under way.

====== ===== ================================================================
Offset Index Counts
====== ===== ================================================================
0x100  0     Stores accepted
0x104  1     Loads accepted
0x108  2     Fills accepted, stray fills included
0x10C  3     Stray fills dropped
0x110  4     L2 requests sent
0x114  5     MSHR allocations
0x118  6     Load replays, from the lookup or from a pick
0x11C  7     Parked loads picked (answered with data, or replayed for lack of a buffer entry)
0x120  8     Late stores
0x124  9     Cycles in which a store or load waits for a free MSHR
====== ===== ================================================================

Example. To read the store count, write 1 to 0x018, read 0x014 until bit 1 is
0, then read 0x100.

TAP
===

The TAP follows IEEE 1149.1 in its state machine, its 4-bit instruction
register, BYPASS and IDCODE. As an embedded block's TAP it has no
boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not provided, and
the IDCODE manufacturer field is 0, not a JEP106 code. TDI and TMS are
sampled on the rising edge of ``tck`` and TDO changes on the falling edge,
and TDO is 0 outside Shift-IR and Shift-DR. Test-Logic-Reset selects IDCODE,
and Capture-IR loads ``0001``. Data registers shift least significant bit
first.

========== =============== ====== ===============================================================
IR         Instruction     Length Data register
========== =============== ====== ===============================================================
``0001``   IDCODE          32     0x15EB0001 (version 1, part 0x5EB0, manufacturer 0, bit 0 = 1)
``1000``   MBIST_CTRL      1      Update-DR with 1 raises the BIST start request, with 0 drops it.
                                  Capture-DR loads the request
``1001``   MBIST_STATUS    32     Status, below
``1111``   BYPASS          1      Bypass, captures 0
others     BYPASS          1      Bypass
========== =============== ====== ===============================================================

======= ==========================================================================
Bits    MBIST_STATUS
======= ==========================================================================
[0]     Done
[1]     Fail
[10:2]  Failing macros, bit ``2+k`` for macro ``k``
[11]    Running, from the synchronized start request (drain included) until Done
[27:12] Core cycles from the synchronized start request to done
[28]    Aborted by a core reset
[31:29] 0
======= ==========================================================================

Bits [10:1] and [28:12] read 0 while Done is 0.

===== =============================================
Macro Memory
===== =============================================
0-3   Staging data SRAMs 0 to 3
4     Staging mask SRAM
5-8   Parked-load SRAMs 0 to 3
===== =============================================

BIST access
-----------

1. Reset the TAP (five ``tck`` cycles with TMS high, or ``trst_n``), then go
   to Run-Test/Idle.
2. Shift ``1000`` into the instruction register (MBIST_CTRL).
3. Shift 1 into the data register. Update-DR raises the start request.
4. The core stops taking stores and loads (``lsu_st_ready`` and
   ``lsu_ld_ready`` fall) and keeps taking fills until every MSHR has retired
   and every pipeline is empty. ``l2_fill_ready`` then falls, and the test
   runs on all nine macros.
5. Shift ``1001`` into the instruction register (MBIST_STATUS) and capture
   and shift the status until Done is 1. Pass is Done = 1 and Fail = 0.
6. The TAP drops the request by itself when it sees Done, and the core then
   returns to normal operation with all three readys high. The status stays
   readable until the next start or the next core reset.

The run takes 1,800 core cycles from the synchronized request to done when
the block is idle at the start, against a limit of 5,000. Under traffic the
drain adds the time to finish the outstanding misses (about 1,900 cycles in
the testbench's run). The idle run is about 42 ``tck`` cycles. The first
status read after the request captures about 13 ``tck`` cycles after it, so
on an idle block the second read normally sees Done. Writing MBIST_CTRL = 1
again starts another run. The macro contents are undefined afterwards, which
is harmless because the block qualifies every row it reads with state held
in flops.

A reset of either side alone starts nothing. Test-Logic-Reset reached
through TMS does not drop the start request, but ``trst_n`` does. After a
``trst_n`` alone the run in progress completes and the core waits for the
request to be low before it can start again. When ``rst_n`` is asserted
during a run, the core leaves reset and sees the request still high. It runs
nothing and leaves the LSU ports and the fill port open, and it reports Done
with Fail and Aborted set, no failing macro and a cycle count of 0
(MBIST_STATUS reads ``0x10000003``). The TAP then drops the request, and a
new write of MBIST_CTRL = 1 starts a new run.
