=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second review of the same kind.
Each row below is a fault that was shown with a concrete case, with the fix
now in the specification and the interface document, and the test or run
that covers it. The O rows concern ordinary operation, L rows limits, errors
and mode changes, B rows budgets, and R rows the second review. Row R4a is
the review of the port added for R4. A run marked planned does not exist
yet. The table names the covering runs and does not record their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A store reaches S2 after its sector's fill has read staging, so its
       bytes are staged but never read again and L1 keeps the fill's bytes.
     - serious
     - The fill closes its sector in F1. Later lookups send the store to L1
       as a late store behind the fill's write, and stores whose S2 falls in
       F1 or F2 are forwarded into the merge. The mask row counts only where
       the staged flag is set.
     - Pipeline model (planned). Bench run test=review, a store at every
       offset S2 - F1 from -2 to +4.
   * - O2
     - An MSHR retires while a load that matched it is still in L1 or L2.
       The index is reallocated and the load parks on the new line.
     - serious
     - An MSHR retires only when no store in S1 or S2 and no load in L1 or
       L2 has matched it (extended by R1 to the skids, S0 and L0).
     - Message model. Bench run test=review, misses to a line in each cycle
       around its retirement.
   * - O3, L1, L2
     - A load whose sector is merged while it waits to park is never woken.
       With the merged-sector buffer full, fills already in F0 to F2 would
       have nowhere to put their data.
     - serious
     - Fills never wait for the buffer. A load compares every sector update
       while in L1 and L2, and is answered with a replay when its sector is
       merged before it parks or when no buffer entry holds its data.
     - Message model (lost load, deadlock). Bench runs test=review and
       test=limits, buffer full with and without parking, and wakeup bursts.
   * - O4
     - Single-port parked-load SRAMs cannot park and wake one load per cycle.
     - serious
     - None possible within the requirements, which fix these macros as
       single-port. Parking and wakeup share the port, stores and fills keep
       one per cycle, and load misses sustain 0.5 per cycle, as stated.
     - Bench run test=workload prints both throughput figures. A run that
       measures the load rate is planned.
   * - O5
     - A parked load returns the bytes of a younger store of the same thread.
     - moderate
     - Stated outcome: a parked load returns the sector as merged at its
       fill. The LSU orders one warp's accesses to the same bytes.
     - Bench run test=review, a younger store staged before the fill.
   * - L3
     - A miss held back by ``ready`` outlives the hold, allocates again and
       the stale L2 sector overwrites newer dirty bytes in L1.
     - serious
     - The LSU presents a miss within 8 cycles of its lookup and looks it up
       again when held longer. ``RETIRE_HOLD`` has a hardware minimum of 16,
       and APB writes below it are clamped.
     - Message model. Bench run test=limits reads back the clamp. Bench run
       test=review, a store held inside the block past the hold.
   * - L4
     - A core reset alone accepts a fill and sends a request at the next
       edge, and an old fill later merges into a reallocated MSHR.
     - serious
     - Every ready and outgoing valid is gated by the synchronized reset.
       ``rst_n`` is asserted only with the resets of the port partners.
       Fills for sectors not requested are dropped and counted.
     - Message model. Bench run test=resets, ``rst_n`` alone in mid-traffic
       and an access in the first cycle after release. Bench run
       test=review, a stray fill after a core reset.
   * - L5
     - A start flop that powers up high, or a start left high across a core
       reset, runs BIST after reset and refuses the first access.
     - serious
     - Four-phase start request held by the TAP (asynchronous ``trst_n``,
       outside the chains). The core leaves reset waiting for the request
       to be low.
     - Bench runs test=resets and test=review, each reset alone during and
       after a run. Four-state reset simulation (planned).
   * - B1
     - Static IR drop was not shown to meet 3% at about 3 W/mm\ :sup:`2`
       with each rail's bumps 71 um apart.
     - serious
     - The specification states the power estimate and bump assumption.
       The die origin is placed on the bump grid with bumps over the hot
       areas, each bump is a set of source points on wide M9 straps, and the
       drop is tracked from the first grid against 2.4%.
     - ``signoff run --only power,ir`` at the first routed database, with a
       record in runs (planned).
   * - B2
     - Compare and pick in one wakeup cycle take about 1,030 ps against
       915 ps.
     - serious
     - The compare sets ready flops in F3. The picker works from them in the
       next cycle (about 600 ps) and registers the index. A load parking in
       F3 is bypassed into its ready flop.
     - Placed slow-corner timing of the picker loop in runs (planned).
       Pipeline model (planned) holds the one-cycle distance.
   * - B3
     - ``lsu_ld_ready`` from a flop cannot stall a park write that loses the
       port, wakeups can starve parking, and fills can starve late stores.
     - moderate
     - Holding register at L2 with ready following the skid. Park writes
       win after ``PARK_AGE`` cycles, late stores take a fill slot after
       ``LATE_WAIT`` cycles.
     - Bench run test=limits, wakeup bursts at ``PARK_AGE`` 2 and 8 and
       late stores at ``LATE_WAIT`` 3 and 9, each bound asserted.
   * - B4
     - The port figures left out clock-to-output, setup, derate and
       register spread (``l2_req_*`` out leaves 296 ps, not 445).
     - moderate
     - The specification derives logic time and the port figures from the
       Liberty values. No clock gate takes its enable from a port.
     - Placed timing at the port registers in runs (planned).
   * - B5
     - 606 store and load pins do not fit the middle third of the north edge
       on M7.
     - moderate
     - They spread over the middle half (742 slots). The writeback lanes stay
       on M5.
     - ``make check-floorplan`` in CI holds pin sides and layers (planned
       until the first placement). Pin picture in runs (planned).
   * - R1
     - A miss accepted into a skid, S0 or L0 waits there (parking full or
       S2 waiting for an MSHR) while its MSHR retires. It then allocates
       again and the refetched sector overwrites dirty bytes in L1.
     - serious
     - An MSHR, and a merged sector, stay while any accepted request ahead
       of the lookup has their line. The retire candidate is compared
       against the skids, S0 and L0.
     - Message model. Bench run test=review, a store held behind an MSHR
       wait while its line is written. Bench run test=limits, every parked
       entry in use.
   * - R2
     - A store and a load that miss on the same new line in one cycle
       allocate two MSHRs, and the second fill overwrites the first one's
       dirty write.
     - serious
     - A request waiting in S2 or L2 to allocate compares again in every
       cycle with every line and with that cycle's allocation, and merges
       when it matches. The two share one MSHR.
     - Message model. Bench run test=review, a store and a load on one new
       line in the same cycle and while waiting for an MSHR.
   * - R3
     - L1 evicts a line whose MSHR is still live. Reissued loads replay
       forever, since every retry restarted the hold, and a store becomes a
       late write to a line that L1 no longer holds.
     - serious
     - Merged sectors return to idle ``RETIRE_HOLD`` cycles after the line's
       last L1 write, so retries request them again. Matches no longer
       restart the hold, and a line held back eight times by requests in the
       block closes the LSU ports until it acts. L1 keeps a line at least
       ``RETIRE_HOLD`` cycles after its last write. Still open: a store that waits inside the block
       longer than the hold after that write becomes a late store to a line
       L1 may have evicted.
     - Message model. Bench run test=review, a sector evicted after the
       hold while another sector is outstanding. The open part has no test
       yet.
   * - R4
     - A warp's store is accepted but waits behind a store that needs an
       MSHR. The warp's load of the same bytes parks and returns the old
       byte, and the LSU cannot tell when the store took effect.
     - serious
     - New output ``lsu_st_idle``. The LSU holds a load of bytes it has
       stored until ``lsu_st_idle`` is seen high after the store's transfer.
     - Message model. Bench run test=review, a load of the stored bytes that
       waits for ``lsu_st_idle``.
   * - R4a
     - Review of the added port ``lsu_st_idle`` (an architecture change):
       while other warps keep presenting stores the output may never rise,
       so a load held for it waits without bound.
     - moderate
     - Interface rule: while the LSU holds a load for ``lsu_st_idle`` it
       presents no new store, so the output rises once the accepted stores
       have drained.
     - Planned.
   * - R5
     - March C- writes whole words, so a byte write enable of a staging data
       SRAM stuck on passes BIST and corrupts partial stores in use.
     - serious
     - The mask element (write under alternating masks, read back after
       each) runs on all five masked register files, adding 512 cycles.
     - Bench run test=bist on good macros. A run with a fault injected in a
       macro model is planned.
   * - R6
     - A core reset during a BIST run leaves the TAP holding the request for
       a done that never comes, while the core waits for the request to
       fall.
     - moderate
     - The core that leaves reset with the request high reports the run as
       aborted (done, fail and aborted set, empty macro map) and runs
       nothing, so the handshake completes. Not yet built in the BIST
       engine.
     - Bench run test=review, ``rst_n`` during a run and a new run after it.
