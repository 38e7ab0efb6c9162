=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second review of the same kind.
Each row below is a fault that was shown with a concrete case, with the fix
now in the specification and the interface document, its status, and the
test or run that covers it. The O rows concern ordinary operation, L rows
limits, errors and mode changes, B rows budgets, and R rows the second
review. Row R4a is the review of the port added for R4.

The testbench runs named below are among the nine runs of the bench check
(workload, random with seeds 1 and 2, resets, limits, bist, review, timing
and hazards), and all nine pass on the current RTL. Covers that need routed
timing, power, IR drop or the project's own checks name run 19, the run that
signs off the current RTL with the store-order mends. It was built by ``make
signoff`` from a clean checkout and, after the machine's session ended in
detailed routing, finished from its own global-route database by the rest of
that target's steps (runs/run19.rst). Its full sign-off run ends SIGNOFF
PASS, and ``make own-checks`` passes on the same ECO database. Run 16 signed
off the RTL before the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 9 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - O1
     - A store reaches S2 after its sector's fill has read staging, so its
       bytes are staged but never read again and L1 keeps the fill's bytes.
     - serious
     - The fill closes its sector in F1. Later lookups send the store to L1
       as a late store behind the fill's write, and a store whose S2 falls
       in F1 is forwarded into the merge. The mask row counts only where
       the staged flag is set.
     - Fixed
     - Review run, a store at every offset S2 - F1 from -2 to +4 (merged
       up to 0, late store from +1). Limits run, late stores one edge after
       their fill under back-to-back fills. Protocol models.
   * - O2
     - An MSHR retires while a load that matched it is still in L1 or L2.
       The index is reallocated and the load parks on the new line.
     - serious
     - An MSHR retires only when no accepted request for its line is still
       ahead of its lookup result (extended by R1 to the skids and port
       registers).
     - Fixed
     - Review run, misses to a line in each cycle from 4 before to 4 after
       its retirement, with a store to another line waiting for the only
       MSHR. Message model.
   * - O3, L1, L2
     - A load whose sector is merged while it waits to park is never woken.
       With the merged-sector buffer full, fills already in the pipeline
       would have nowhere to put their data.
     - serious
     - Fills never wait for the buffer. A load in L2 rereads its sector's
       state every cycle, a load parking in the update cycle is set ready
       at once, and a load is answered with a replay when its sector is
       merged before it parks or when no buffer entry holds its data.
     - Fixed
     - Review run, eight back-to-back fills with four parked loads each
       while new loads keep parking (replays asserted). Limits run, the
       same without parking, every parked entry in use, and wakeup bursts.
       Protocol models (lost load, deadlock).
   * - O4
     - Single-port parked-load SRAMs cannot park and wake one load per cycle.
     - serious
     - None possible within the requirements, which fix these macros as
       single-port. Parking and wakeup share the port, stores and fills keep
       one per cycle, and load misses sustain at least one load every two
       cycles, plus one cycle for each load that allocates an MSHR, as
       stated.
     - Accepted
     - Workload run, 1,000 store and 1,000 fill sectors per 1,000 cycles
       with loads waking. No run measures the rate of loads that all park
       and wake, so the stated load rate has no test.
   * - O5
     - A parked load returns the bytes of a younger store of the same thread.
     - moderate
     - Stated outcome: a parked load returns the sector as merged at its
       fill. The LSU orders one warp's accesses to the same bytes.
     - Stated
     - Review run, a younger store staged before the fill, whose bytes the
       parked load returns.
   * - L3
     - A miss held back by ``ready`` outlives the hold, allocates again and
       the stale L2 sector overwrites newer dirty bytes in L1.
     - serious
     - The LSU presents a miss within 8 cycles of its lookup and looks it up
       again when held longer. ``RETIRE_HOLD`` has a hardware minimum of 32,
       and APB writes below it are clamped.
     - Fixed
     - Limits run, writes below the minimum read back 32, and limits
       changed during traffic. Random, resets and limits runs present
       misses up to 7 cycles after their lookup, with request and fill
       backpressure in the limits run. Message model.
   * - L4
     - A core reset alone accepts a fill and sends a request at the next
       edge, and an old fill later merges into a reallocated MSHR.
     - serious
     - Every ready and outgoing valid is gated by the synchronized reset.
       ``rst_n`` is asserted only with the resets of the port partners.
       Fills for sectors not requested are dropped and counted.
     - Fixed
     - Resets run, ``rst_n`` alone twice in mid-traffic with the partner
       models reset, a store, a load and a stray fill (id 5) in the first
       cycle after release. Review run, the same with the stray count
       checked. Message model. No run sends a fill with an id of 24 or
       more.
   * - L5
     - A start flop that powers up high, or a start left high across a core
       reset, runs BIST after reset and refuses the first access.
     - serious
     - Four-phase start request held by the TAP (asynchronous ``trst_n``,
       outside the chains). The core leaves reset waiting for the request
       to be low.
     - Fixed
     - Review run, ``rst_n`` alone and ``trst_n`` alone after a run start
       nothing and the next access is taken, and a run goes on through
       ``trst_n``. Resets run, ``trst_n`` alone in traffic. In run 19 the
       four-state reset simulation (``xprop_reset``) passes in ``make
       own-checks`` on the final database.
   * - B1
     - Static IR drop was not shown to meet 3% at about 3 W/mm\ :sup:`2`
       with each rail's bumps 71 um apart.
     - serious
     - The specification states the power estimate and bump assumption.
       The die origin is placed on the bump grid with bumps over the hot
       areas, each bump is a set of source points on the M9 straps, and M8
       and M9 carry 2 um pairs, eight to the bump pitch. Sign-off holds the
       drop to 2.4% at the workload's power.
     - Fixed
     - Run 19's full sign-off run, static drop 2.37% on VDD (16.6 mV) and
       2.13% on VSS (14.9 mV) at 120.9 mW, against 2.4%.
   * - B2
     - Compare and pick in one wakeup cycle take about 1,030 ps against
       915 ps.
     - serious
     - The compare sets ready flops in F3. The picker works from them in the
       next cycle (about 600 ps) and registers the index. A load parking in
       F3 is bypassed into its ready flop.
     - Fixed
     - Run 19's full sign-off run, setup met in every mode at SS (worst
       +10.0 ps), the picker loop included. The pipeline model includes the
       split.
   * - B3
     - ``lsu_ld_ready`` from a flop cannot stall a park write that loses the
       port, wakeups can starve parking, and fills can starve late stores.
     - moderate
     - Holding register at L2 with ready following the skid. Park writes
       win after ``PARK_AGE`` cycles, late stores take a fill slot after
       ``LATE_WAIT`` cycles.
     - Fixed
     - Limits run, wakeup bursts at ``PARK_AGE`` 2 and 8 (``lsu_ld_ready``
       low at most 3 and 9 cycles) and late stores under back-to-back fills
       at ``LATE_WAIT`` 3 and 9 (written at most 10 and 16 cycles after
       acceptance, ``l2_fill_ready`` never low two cycles in a row), each
       bound asserted.
   * - B4
     - The port figures left out clock-to-output, setup, derate and
       register spread (``l2_req_*`` out leaves 296 ps, not 445).
     - moderate
     - The specification derives logic time and the port figures from the
       Liberty values. No clock gate takes its enable from a port.
     - Fixed
     - Run 19's full sign-off run, port budgets and setup met in every mode
       at SS, with the port registers' clock arrivals within 20.2 ps of
       their mean against the 30 ps that the figures allow.
   * - B5
     - 606 store and load pins do not fit the middle third of the north edge
       on M7.
     - moderate
     - They spread over the middle half (742 slots). The writeback lanes stay
       on M5.
     - Fixed
     - ``make check-floorplan`` in the CI flow holds pin sides and layers.
       In run 19 the floorplan check passes on the final database in ``make
       own-checks``.
   * - R1
     - A miss accepted into a skid or port register waits there (parking
       full or S2 waiting for an MSHR) while its MSHR retires. It then
       allocates again and the refetched sector overwrites dirty bytes in
       L1.
     - serious
     - An MSHR, and a merged sector, stay while any accepted request ahead
       of its lookup result has their line. The retire candidate is
       compared against the skids, the port registers, S2 and L2.
     - Fixed
     - Review run, a store held behind an MSHR wait while its line is
       written. Limits run, every parked entry in use. Message model.
   * - R2
     - A store and a load that miss on the same new line in one cycle
       allocate two MSHRs, and the second fill overwrites the first one's
       dirty write.
     - serious
     - A request waiting in S2 or L2 to allocate compares again in every
       cycle with every line and with that cycle's allocation, and merges
       when it matches. The two share one MSHR.
     - Fixed
     - Review run, a store and a load on one new line at the same edge, and
       a store and two loads on one new line while they wait for the only
       MSHR. Message model.
   * - R3
     - L1 evicts a line whose MSHR is still live. Reissued loads replay
       forever, since every retry restarted the hold, and a store becomes a
       late write to a line that L1 no longer holds.
     - serious
     - Merged sectors return to idle ``RETIRE_HOLD`` cycles after the line's
       last L1 write, so retries request them again. Matches no longer
       restart the hold, and a line held back more than eight times by
       requests in the block closes the LSU ports until it acts. L1 keeps every sector of a
       line for ``RETIRE_HOLD`` cycles after the line's last write. A store
       to a merged sector is a late store only while at least
       ``LATE_WAIT`` + 6 cycles of the hold are left. Otherwise the sector
       is requested again and the store staged, and L1 takes only the dirty
       bytes of a fill to a sector it still holds.
     - Fixed
     - Review run, a sector evicted after the hold while another is
       outstanding, a load parked on one sector while L1 evicts another,
       and a store held in the block past the hold, which requests its
       sector again. Random runs evict lines from 4 cycles after the hold on.
       Message model.
   * - R4
     - A warp's store is accepted but waits behind a store that needs an
       MSHR. The warp's load of the same bytes parks and returns the old
       byte, and the LSU cannot tell when the store took effect.
     - serious
     - New output ``lsu_st_idle``. The LSU holds a later access of one warp
       (load or store) to bytes of a pending store until it has seen
       ``lsu_st_idle`` high after the store's transfer.
     - Fixed
     - Review run, a load of the stored bytes that waits for
       ``lsu_st_idle`` while the store is held. Every run's LSU model keeps
       the rule, and the testbench fails when ``lsu_st_idle`` is high in the
       cycle after a store transfer or while a late store waits. Protocol
       models.
   * - R4a
     - Review of the added port ``lsu_st_idle`` (an architecture change):
       while other warps keep presenting stores the output may never rise,
       so a load held for it waits without bound.
     - moderate
     - Interface rule: while the LSU holds a load for ``lsu_st_idle`` it
       presents no new store, so the output rises once the accepted stores
       have drained.
     - Fixed
     - Review run, a load held for ``lsu_st_idle`` under a stream of one
       store per cycle, answered within 120 cycles.
   * - R5
     - March C- writes whole words, so a byte write enable of a staging data
       SRAM stuck on passes BIST and corrupts partial stores in use.
     - serious
     - The mask element (write under alternating masks, read back after
       each) runs on all five masked register files, adding 512 cycles.
     - Fixed
     - BIST run on good macros, 1,800 cycles on an idle block and 1,911
       under traffic. No test plants a mask defect, because that needs a
       faulty macro model, which the testbench cannot plant.
   * - R6
     - A core reset during a BIST run leaves the TAP holding the request for
       a done that never comes, while the core waits for the request to
       fall.
     - moderate
     - The core that leaves reset with the request high reports the run as
       aborted (done, fail and aborted set, empty macro map, no cycles) and
       runs nothing, so the handshake completes.
     - Fixed
     - Review run, ``rst_n`` during a run. MBIST_STATUS then reads
       ``0x10000003``, and the next run passes.
   * - M1
     - Found by the message model and then in simulation. With ``MSHR_LIMIT``
       at 4 or less, stale requests in the skids and port registers keep every
       allowed MSHR from retiring while the store in S2 waits to allocate,
       and nothing moves again.
     - serious
     - Writes of ``MSHR_LIMIT`` must be clamped above the four request slots
       ahead of the compare (a skid entry and the port register on each
       path), that is to 5 or more. ``apb_regs`` clamps a write of 0 to 4
       to 5 (``MSHR_LIMIT_MIN``). The message model,
       whose ports hold six requests ahead of the compare, needs 7.
     - Fixed
     - Message model trace ``m_mshr_limit_deadlock``. Bench: the random
       runs write 0, 1 and 4 and read back 5, and the review run writes 1 and
       then forms the deadlock case with five lines held, which must finish.
   * - P1
     - Found by the first clock tree. The SRAMs ask 50 ps of hold on every
       input, and with their clock pins on register leaves the collar paths
       missed hold by up to 91 ps, which took over 10,000 delay buffers.
     - moderate
     - Each SRAM has a clock buffer of its own beside its pins, driven from
       the net above the nearest register leaf, and hold repair uses the HB
       delay cells. Clocking each SRAM from two tree levels above its leaf
       made hold worse. The scan chains are ordered again by clock leaf
       after the tree, so that most scan paths stay on one leaf. About 3,000
       hold cells remain on scan paths between flops of one leaf whose slack
       lies just under the flow's one 15 ps hold margin, because the flow's
       repair takes one margin for every path.
     - Fixed, hold cells listed
     - Run 19's full sign-off run, hold met in every mode at SS, TT and FF
       (worst +9.6 ps at FF) with 7,697 HB cells. runs/clock_tree.rst,
       runs/first_pass.rst, runs/run14.rst.
   * - T1
     - Found by the clock tree of run 8. The worst setup paths (30 to 37 ps
       short) ended in ``l2_req_line`` and the picker's ``after_last``
       flops. ``l2_req_ready`` steered the output register, the pick register
       and, through the picker's advance, about 300 flops, against the rule
       that a port input sees one register next to its pins.
     - moderate
     - ``miss_request`` gains a skid register beside ``l2_req_*``. The pick
       register moves while the skid is empty, so the port input now steers
       only the 49 output flops. Latency without a stall is unchanged, and
       one more request waits when L2 stalls.
     - Fixed
     - Bench: all runs pass, with ``l2_req_ready`` random in the random runs.
       Run 19's full sign-off run, setup met in every mode at SS.
