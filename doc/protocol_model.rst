===============
Protocol models
===============

The miss file decides who owns a line, which bytes reach L1 and what each
load returns. Stores, fills, loads and retirement meet on the same MSHR and
sector in many orders, so we check that protocol with two small Murphi models
before and beside the RTL of ``mshr_file``, ``store_path``, ``load_path``,
``fill_merge``, ``park_table`` and ``l1_write_arb``. The message model
follows each request as a sequence of atomic steps with free delays between
them. The pipeline model steps the same units one clock at a time with their
registers, stalls and bypasses. Both hold small L1 and L2 images, so they
check data as well as order.

``make model`` runs both with rumur outside CI and fails if either reports an
error. ``make -C model traces`` runs every counterexample below again, writes
it to ``model/traces/`` and fails if one is no longer found. Each design rule
that a case depends on is a constant at the top of the model, so a
counterexample is the model with one constant changed.

Message model
=============

``model/messages.m`` has these actors:

* the LSU, which issues stores and loads in program order, looks each up in
  L1 (a hit is done at once), presents a miss, and looks a held miss up
  again once an L1 write has made its lookup stale
* the store path (accept, S1 compare, S2 stage or late or allocate) and the
  load path (accept, L1 compare, L2 park or replay or allocate), each with a
  bounded number of requests in flight
* L2, which answers each request with a fill carrying the L2 data of that
  moment, in any order and after any delay
* the fill steps F1 (staging read and close), F2 (merge), and F3 with F4
  (sector update, wakeup, buffer entry, L1 write)
* the picker, which answers a ready parked load from the merged-sector
  buffer or replays it
* retire, the return of merged sectors to idle, L1 eviction with write-back
  to L2, and one core reset

Time appears only as order. ``RETIRE_HOLD`` is a per-line flag that an L1
write clears and a free step sets, but only when no miss looked up before
that write is still waiting to be accepted, which is what ``RETIRE_HOLD`` >
``LSU_DEPTH`` guarantees. Every rule gated by the hold (retire, the return
to idle, L1 eviction) waits for that flag. Where the pipeline's timing
guarantees an order, the step waits for it. A fill does not read staging
while a store that saw the sector open is between S1 and S2, because such a
store reaches S2 by F2 at the latest and is forwarded.

Pipeline model
==============

``model/pipeline.m`` has one rule per clock edge. Before each edge the
environment chooses at most one new LSU request (looked up in L1 at once),
the next fill that L2 presents, an L1 eviction and the picker's grant. The
edge then updates every register from the old values:

* store path: a two-entry input skid (S0 included), S1, S2 and the one-entry
  late-store register
* load path: a two-entry input skid (L0 included), L1, and the L2 holding
  register with its park-write age
* fill path: F0 to F3 and the ``l1_wr`` register, with the staging row read
  in F1 (old data when S2 writes the same row at that edge) and the S2
  stores of F1 and F2 forwarded into the merge
* MSHRs with sector state, request-pending bit, staged flag and staging row,
  the per-line hold counter, the parked entries (valid, ready, MSHR, sector,
  and the SRAM row), the grant and read registers of the wakeup path, the
  merged-sector buffer and the ``lsu_wb`` register
* ``lsu_st_ready``, ``lsu_ld_ready``, ``l2_fill_ready`` and ``lsu_st_idle``
  as flops

The only stalls are those of the plan: S2 on a full late register or a
missing MSHR, L2 on a full park table, a lost park write or a busy writeback
register, and the skids behind them. The only bypasses are the forwarding of
S2 stores into F2, the compare of S1 and L1 with the allocation of the same
cycle, and the ready bypass of a load that parks in its sector's update
cycle. The LSU raises valid only in a cycle when ready is high and looks a
miss up again after ``LSU_DEPTH`` cycles without a transfer.

Sizes and properties
====================

The sizes are the smallest at which the requests collide. We scaled the
counts down and kept their order (``RETIRE_HOLD`` above ``LSU_DEPTH``).

==================== ============================ ============================
Item                 Message model                Pipeline model
==================== ============================ ============================
MSHRs                2                            2
Lines, sectors       2 lines of 2 sectors         2 lines of 2 sectors
Byte positions       1 per sector                 1 per sector
Parked entries       2                            2 (1 in the stall run)
Buffer entries       1                            1
Requests in flight   1 per path up to S2 and L2   store skid of 2, S1, S2
                                                  and late register, load
                                                  skid of 2, L1 and L2
Stores, loads        2 and 2 (1 and 2 with reset) 2 and 2 (1 and 4 in the
                                                  stall run)
Fills in flight      3                            4 requests, 1 offered
Timers               order only                   ``RETIRE_HOLD`` 3,
                                                  ``LSU_DEPTH`` 2,
                                                  ``LATE_WAIT`` 1,
                                                  ``PARK_AGE`` 1
==================== ============================ ============================

Store values are numbered in program order, so "older" is a comparison. Both
models check:

================================ ===============================================
Property                         Check
================================ ===============================================
One MSHR per line                Invariant over every pair of valid MSHRs
A fill stays with its line       A fill carries its line, and F1 asserts that
                                 its MSHR still holds that line
No message in a wrong state      Assertions: staging write after the merge,
                                 park after the wakeup, park or stage into an
                                 MSHR of another line, fill for a sector that
                                 is not requested, fill over a sector that L1
                                 holds, late store to a sector L1 lacks,
                                 answer for a load that is not outstanding
Stores land exactly once         The pipeline model marks each store when its
                                 bytes reach L1 (in a merge or as a late
                                 write) and fails on a second mark. In the
                                 message model a store's slot is freed when it
                                 lands. In both, the memory image (L1 over L2)
                                 equals the newest store of every byte once no
                                 store is in flight
Nothing older overwrites newer   Every L1 and L2 write and every LSU hit
                                 compares values
Load data                        A parked load returns exactly the merge of
                                 its fill, and every answer is at least the
                                 newest store that preceded the load
Loads answered exactly once      The answer must find the load outstanding,
                                 and liveness (below) requires an answer
Deadlock and lost requests       Liveness: from every state a state is
                                 reachable in which every request is done.
                                 The message model also checks that a waiting
                                 allocation can always be served
Bounds (pipeline)                A late store leaves its register within
                                 ``LATE_WAIT`` + 5 cycles, and a park write
                                 waits at most ``PARK_AGE`` cycles
================================ ===============================================

Results
=======

The runs of ``make model``, on four threads, with rumur 2025.02.02:

================ ======================================== ========== ==========
Run              Configuration                            States     Check time
================ ======================================== ========== ==========
messages         as written                               2,753,066  184 s
messages_reset   one core reset, 1 store                  138,038    7 s
pipeline         as written                               1,047,982  61 s
pipeline_stall   1 parked entry, 4 loads, 1 store         1,140,725  87 s
================ ======================================== ========== ==========

Every run reports no error. Compiling the generated C adds about 12 s for
each message run and 50 s for each pipeline run, so each model finishes in
under four minutes and ``make model`` took 8 min 26 s. ``make -C model
alternatives`` checks the late decision taken again at S2 (1,054,124 states
in 54 s, and the stall run), and ``make -C model traces`` takes about 8 min
with four jobs.

The late-store bound is checked but not reached. With at most four fills in
flight the model never saw a late store wait more than 2 cycles, so the
bound under sustained fills rests on the derivation in the specification.
The park-write bound is reached: with the bound set to 0 the model shows the
wait, and with 1 (``PARK_AGE``) it holds.

Decisions
=========

The plan left these rules open. The models use the choices below, and the
RTL must make the same ones or show that its own are equivalent.

#. The staged flag of a sector is cleared when the sector is requested, and
   the first store after that writes the whole mask row.
#. S1 and L1 take their compare in the cycle they move on. A stalled S1 or
   L1 compares again every cycle, and the result moves into S2 or L2.
#. A store that S1 saw closed or merged is late, and a load that L1 saw
   merged is replayed, even if the sector later returns to idle.
#. S2 and L2 request a sector only if it is still idle. Both may set it in
   the same cycle, which is one request.
#. One allocation per cycle, stores first. A load in L2 on the same line
   joins that allocation in the same cycle.
#. A load that waits in L2 without an MSHR compares again every cycle. When
   its line has an MSHR, the load takes that sector's state as an L1
   compare would, so a merged sector means a replay.
#. One late-store register. S2 stalls while it is full and not emptying.
   When the waiting count reaches ``LATE_WAIT``, ``l2_fill_ready`` drops for
   one cycle, once per late store.
#. The writeback register takes a woken load first. An L2 replay waits in L2
   for a cycle without one.
#. A picked entry stays valid until its SRAM read, and the read in flight
   counts as parked. The buffer is looked up by (MSHR, sector) when the
   answer is formed, and an entry is freed when no parked load of its sector
   is left.
#. The hold counter restarts when the ``l1_wr`` register is loaded, one
   cycle before the array write.
#. A request is stale if it is accepted no more than ``LSU_DEPTH`` cycles
   after the ``l1_wr`` register was loaded for its line, or if it is waiting
   at or before the compare (skid, S0, S1, L0, L1) when that happens. Only
   stale requests keep a line by the compare of the second review's case 1.
#. A merged sector returns to idle when the hold has run out, no parked load
   points at it, no stale request for its line waits at or before the
   compare, and no late store to it is in S2 or the late register.
#. An MSHR retires when no sector is requested or closed, none of its fills
   is in F0 to F3, no parked load or answer in flight refers to it, no store
   in S1 or S2 and no load in L1 or L2 has matched it, no stale request for
   its line waits, no late store to its line is in S2 or the late register,
   and the hold has run out.
#. L1 passes a late store write (``l1_wr_fill`` = 0) for a sector it no
   longer holds on to L2, ordered before any later read of that sector. This
   is the only fix we found for a late store that waited in the block longer
   than L1 keeps the line.
#. The LSU raises valid on ``lsu_st_`` and ``lsu_ld_`` only in a cycle when
   ready is high, so it can look a held miss up again without dropping
   valid.

Counterexamples and bench cases
===============================

Each case below is one run of ``make -C model traces`` and one file in
``model/traces/`` named after it (m for the message model, p for the pipeline
model). Line n of a pipeline trace shows the inputs of cycle n and the
registers loaded at the edge that ends it, so a request that line 7 shows
entering S1 is in S1 during cycle 8, and the text below uses the latter. Lines
A and B and MSHRs 0 and 1 are the model's, and store values count up from 1 in
program order. The bench cases use the RTL's full sizes with ``RETIRE_HOLD``
at its minimum. Every bench case checks the same things as the models: the L1
image ends with the newest bytes, each store reaches L1 exactly once, each
load gets one answer, and no fill is written over a sector the bench's L1
holds.

Design review
-------------

O1, lost store (``m_o1_lost_store``, ``p_o1_lost_store``, without the close
in F1). A store to B.1 allocates MSHR 0 in cycle 3. The fill is accepted in
cycle 5 and reads staging in F1 (cycle 7). A second store to B.1, accepted in
cycle 6, is in S1 in cycle 8 and still sees the sector requested. Its S2
writes staging in cycle 9, after the merge in F2, so its bytes never reach
L1. Bench: for a fill accepted in cycle c, accept a store to the same sector
in each cycle from c - 4 to c + 3 with the store skid empty. Early stores must
appear in the fill's ``l1_wr`` (``l1_wr_fill`` = 1, dirty bits set), later
ones as a write with ``l1_wr_fill`` = 0 after the fill's, and no store in
both.

O2, early retire (``m_o2_early_retire``, ``p_o2_early_retire``, without
holding for matches). Line B has sector 1 merged, with its ``l1_wr`` in
cycle 10. A load of B.0 accepted in cycle 10 matches MSHR 1 in L1 (cycle 12)
and sees sector 0 idle. The hold runs out in cycle 13, MSHR 1 retires, and in
cycle 14 the load parks on an MSHR that no longer holds B. Bench: fill one
sector of a line, then accept a load and, in another run, a store to a second
sector in each cycle from the L1 write + ``RETIRE_HOLD`` - 6 to + 2, followed
by misses to new lines that take the freed index. Each request must complete
with the data of its own line.

O3, lost load (``m_o3_lost_load``, ``p_o3_lost_load``, without the update
compare). A store to B.1 allocates, and the fill is accepted in cycle 5. A
load of B.1 accepted in cycle 7 is in L1 in cycle 9, the fill's F3, and sees
the sector closed. In cycle 10 it parks on a sector whose wakeup has passed
and is never answered. Bench: accept a load of the sector in each cycle from
c - 3 to c + 4 around a fill accepted in cycle c. Each load must get one
answer, the merged sector or a replay, and a reissued load must hit L1.
Repeat with the park write held off by a stream of wakeups.

L3, stale miss (``m_l3_stale_miss``, with the hold not above the LSU's
depth). A second store to B.1 is looked up while the first is staged, then
held by ready. The fill writes L1, the hold runs out and the MSHR retires.
The held store is then accepted, allocates again and refetches a sector that
L1 holds, so a following load hits the old value. The pipeline model does not
reach this case at its size. Bench: hold ``lsu_st_ready`` low (store skid
full behind a stalled S2) for longer than ``RETIRE_HOLD`` while the bench LSU
holds a miss to a line being filled. The LSU must look it up again after
``LSU_DEPTH`` cycles, and no ``l2_req`` may go out for a sector that the
bench's L1 holds. APB writes of ``RETIRE_HOLD`` below 16 read back 16.

L4, stray fill (``m_l4_stray_fill``, core reset without the L2 partner). A
store to B.1 allocates MSHR 0 and L2 takes the request. ``rst_n`` clears the
block. A load of A.1 then allocates MSHR 0, and the old fill for (0, 1)
arrives and merges into line A. Bench: ``rst_n`` alone in mid-traffic with
the L2 model reset too, so its outstanding fills are dropped, and an access in
the first cycle after release. A separate run sends a fill for a sector that
is not requested and checks that it is dropped and counted.

Second review
-------------

Case 1, waiting miss (``m_r1_waiting_miss``, ``p_r1_waiting_miss``, without
the compare of waiting requests). In the pipeline run one parked load of A.0
fills the park table, and further loads of A.0 wait in L2 and L1. A store to
B.1 allocates MSHR 1, and a load of B.1 is accepted in cycle 5 behind the
loads of A. The B.1 fill's ``l1_wr`` is in cycle 10, and the load of B.1,
still in the skid, becomes stale. The hold runs out in cycle 13 and MSHR 1
retires. The load reaches L2 in cycle 15, allocates MSHR 1 again, and its fill
is written over the sector L1 holds at the end of cycle 22. Bench: fill all
128 parked entries with loads of other lines whose fills the L2 model holds
back, so loads wait in L2, L1 and the skid. Accept a load of A.0 while A.0's
fill is in F0 to F4, keep the park table full for ``RETIRE_HOLD`` + 20 cycles,
then release. The load must get the merged sector or a replay, and no second
``l2_req`` for A.0 may go out. Repeat with stores queued behind a store that
waits for an MSHR.

Case 2, two MSHRs for a line (``m_r2_two_mshrs``, ``p_r2_two_mshrs``, without
comparing again). In the pipeline run a load of A.0 is in L2 in cycle 11 with
its miss and loses the park port to a wakeup read. A store of A.0 in S1 in the
same cycle also misses, and S2 allocates MSHR 1 for A in cycle 12. The load
does not compare again. MSHR 0 retires in cycle 13, and the load allocates it
for A in cycle 14. Bench: a store and a load of one new line presented in the
same cycle and at offsets of up to 3 cycles, with and without a wakeup read
taking the park port. Exactly one ``l2_req`` per sector must go out.

Case 3, evicted line (``m_r3_evicted_line``, ``p_r3_evicted_line``, the plan
without any rule on L1). A second store to B.1 reaches S1 in cycle 8, after
F1, and goes late. The fill's ``l1_wr`` is in cycle 10, the late store's in
cycle 11, and L1 evicts B in cycle 11, so the late store finds no sector.
Bench: the bench's L1 evicts a line at the first cycle its rules allow while
late stores to it are pending. Their bytes must end up in L1 or L2. A load
of an evicted merged sector must be answered within ``RETIRE_HOLD`` + 40
cycles of the eviction.

Case 4, store and load order (``m_r4_store_order``, ``p_r4_store_order``,
LSU waiting only for acceptance). A second store to B.1 is accepted in cycle
6 and goes late, and its ``l1_wr`` is loaded in cycle 10. The LSU, which has
seen the transfer, issues a load of B.1 in cycle 11, and it hits the old
value before the late write lands. Bench: as in the review, all MSHRs busy, a
store P to a new line waiting in S2, a store Q to a requested sector behind
it and a load of Q's bytes held by the bench LSU until ``lsu_st_idle``. The
load must return Q's bytes. ``lsu_st_idle`` must be low from Q's transfer
until Q is staged or on ``l1_wr``.

The plan as written (``m_plan``, ``p_plan``) fails first on case 2 in the
message model and on case 4 in the pipeline model.

Rules of the specification that the models reject
-------------------------------------------------

Return to idle without the compare (``m_r3_idle_without_compare``,
``p_r3_idle_without_compare``). A sector that returns to idle after the hold
alone lets a stale load, waiting in L1 behind a full park table, see the
sector idle and refetch it while L1 holds it (in the pipeline run, cycles 13
to 22). Bench: case 1 with another sector of the line still requested, so
the MSHR stays.

L1 keeping a line for the hold only (``m_r3_keep_too_short``,
``p_r3_keep_too_short``). A store to B.1 accepted in cycle 9, while the
fill's ``l1_wr`` is loaded, is stale. It goes late in cycle 12, the hold runs
out in cycle 13 and L1 evicts B, and the late write in cycle 14 finds no
sector. With ``RETIRE_HOLD`` = 16, ``LSU_DEPTH`` = 8 and ``LATE_WAIT`` up to
15 this is the normal timing, and a store held behind a stalled S2 can wait
far longer. Bench: the bench's L1 evicts at the first cycle after the hold
while a stale store to the line is late or waiting behind S2. Its bytes must
reach L2.

Compare of every waiting request (``p_r1_replay_livelock``). If every request
at or before the compare keeps a merged sector, two loads of an evicted
merged sector replay and re-enter the skid in turn. One of them is always
waiting, the sector never returns to idle and neither load completes. Bench:
two or more loads of an evicted merged sector reissued as fast as the bench
LSU can. Both must complete within ``RETIRE_HOLD`` + 40 cycles.

A small ``MSHR_LIMIT`` deadlocks (``m_mshr_limit_deadlock``, three lines and
three store slots). Stores to B.1 and C.0 are looked up before their lines'
fills and wait in the store path behind a store to A.1, which waits for an
MSHR. Both MSHRs are held by the stale stores behind it, so nothing retires.
The same holds for matched requests in S1 and L1. Bench: ``MSHR_LIMIT`` at its
minimum, requests arranged the same way, and a bound on completion. APB
writes below the minimum read back the minimum.

Found while writing the pipeline model
--------------------------------------

Each of these is a constant of the pipeline model and has a trace of its own.

``p_l2_join_state``. A load of A.1 waits in L2 for a park entry and has no
MSHR. A store allocates A, the A.1 fill merges in cycle 11, and in cycle 12
the load joins the MSHR and parks after the wakeup. Decision 6 fixes it.
Bench: with the park table full, hold a load of a new line in L2, allocate
the line with a store and let that fill pass while the load waits. The load
must get a replay or the merged sector.

``p_stale_at_cam``. A stale load of B.1 waits in L1, not in the skid, while
the sector returns to idle in cycle 13. Its compare in cycle 14 sees idle and
refetches. Decision 11 counts S1 and L1. Bench: case 1 with the stale load
held in L1.

``p_hold_from_load``. With the hold counted from the array write, MSHR 0
retires at the very edge that writes its fill to L1, and a store accepted in
cycle 9 allocates the line again. Decision 10 fixes it. Note that loading
the counter at allocation does not help when L2 takes longer than
``RETIRE_HOLD``. Bench: delay a fill by twice ``RETIRE_HOLD`` and accept a
store to its sector in each cycle from two before to two after its
``l1_wr``. No second ``l2_req`` may go out for the sector.

Rules the RTL must keep
=======================

* A fill closes its sector in F1, and S1 from F1 + 1 sees it closed.
* Stores whose S2 falls in F1 or F2 are forwarded into the merge, the later
  one last.
* The staged flag is cleared when the sector is requested, and the mask row
  counts only under it.
* S1 and L1 compare in the cycle they move on, against every MSHR and the
  allocation of that cycle.
* One allocation per cycle, stores first, and a load in L2 on the same line
  joins it in that cycle.
* A request waiting in S2 or L2 to allocate compares again every cycle, and a
  load that then finds its line takes the sector's state.
* A load that L1 saw merged, or whose sector had an update while it was in
  L1 or L2, is replayed. A load that parks in the update cycle is set ready.
* A late store waits in one register, fills win the L1 port, and
  ``l2_fill_ready`` drops once per late store after ``LATE_WAIT`` cycles.
* Wakeup reads win the parked-load port until a park write has waited
  ``PARK_AGE`` cycles. Woken loads win the writeback register over replays.
* A buffer entry is looked up by (MSHR, sector) and freed when no parked load
  of that sector, including a read in flight, is left.
* The hold restarts when ``l1_wr`` is loaded for the line.
* A request is stale if accepted within ``LSU_DEPTH`` cycles of that, or
  waiting at or before the compare when it happens. Stale requests, and no
  others, keep the line.
* A merged sector returns to idle only after the hold, with no parked load
  on it, no stale request for its line and no late store to it.
* An MSHR retires only when no sector is requested or closed, no fill is in
  F0 to F3, no parked load or answer refers to it, nothing in S1, S2, L1 or L2
  has matched it, no stale request for its line waits, no late store to its
  line is pending, and the hold has run out.
* ``RETIRE_HOLD`` is above ``LSU_DEPTH``, and ``MSHR_LIMIT`` is above the
  number of request slots at or before S1 and L1 in both paths. With a
  one-entry skid beside S0 and L0 that is six slots, so the minimum is 7.
* ``lsu_st_idle`` is high only when no store is in the skid, S0 to S2, the
  late register or ``l1_wr`` as a late store.
* The LSU presents a miss within ``LSU_DEPTH`` cycles of its lookup, raising
  valid only when ready is high, and holds a later access to the same bytes
  until it has seen ``lsu_st_idle`` high.
* L1 passes a late store for a sector it no longer holds on to L2, ahead of
  any later read of it.
* ``rst_n`` is asserted only together with the resets of the LSU and L2
  partners.

What the models leave out
=========================

* One byte position per sector, so byte masks, partial merges and the
  whole-row mask write are not exercised. Mask-0 stores are not issued.
* Sizes: two MSHRs and two lines in the pipeline model, so an allocation
  never waits for a free MSHR there. That case, and the ``MSHR_LIMIT``
  deadlock, are covered by the message model only. The stale-miss case (L3)
  needs more requests than the pipeline model can hold.
* The pipeline model sends every pending request to L2 in the cycle it is
  set, and ``l2_req_ready`` is always high. L2 may still return fills in any
  order and after any delay.
* The picker picks any ready entry, which covers round-robin. Its fairness
  is not checked.
* The message model has one request per path from acceptance to S2 and L2.
  With more, the ``MSHR_LIMIT`` rule above is needed, and the deadlock run
  shows why.
* L1 is a set of valid sectors with write-back to L2 on eviction. Its own
  ordering of write-backs and pass-ons against later L2 reads is assumed.
* Resets of ``presetn`` and ``trst_n``, BIST, APB limit changes while traffic
  runs, the texture bus and the alignment network are not modeled.
* The models follow the plan where the specification has since chosen
  otherwise. The specification decides the late store at S2 from the state of
  that cycle, and ``make -C model alternatives`` checks that choice too (it
  passes). Its two-entry late queue, and its way of ending retry loops by
  dropping both LSU readys after eight blocked checks instead of the
  stale-only compare, are not checked.
