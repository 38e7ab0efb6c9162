==================================
Trial synthesis and the MSHR count
==================================

The plan estimated about 50,000 cells at 32 MSHRs and accepts 24 to 32 entries after trial
synthesis. The first whole-design synthesis came out far above that:

====================================================  ===========  ===========
Synthesis                                              32 MSHRs     24 MSHRs
====================================================  ===========  ===========
Flow (ORFS, ``-noabc``, LVT/RVT/SLVT, run 1 and 5)     94,953       86,220
Yosys with ABC, hierarchy kept, RVT only               80,140       71,143
====================================================  ===========  ===========

Both counts stay under the specification's ceiling of 100,000 cells, and the size check allows
1.5 times that. We took 24 MSHRs, the accepted size nearest the planned count. The count at 24 is
9% below the count at 32 in the flow. Outstanding lines scale with the count, and the per-cycle
rates do not (the bench still measures 1,000 store and 1,000 fill sectors per kcycle).

Cells by unit
=============

From the hierarchical Yosys mapping at 24 MSHRs (``abc -D 943`` on the SS RVT views, flops
mapped before scan). Each unit includes its own arbiters and priority encoders.

=====================  =======  ==============================================================
Unit                   Cells    What takes them
=====================  =======  ==============================================================
writeback_align        20,655   32 lanes of byte select, size and sign extension, 1,024-bit register
mshr_file              14,478   24 line CAM entries, two lookups, allocation, retire candidate
park_table             11,870   128 entries, wakeup compare, 128-way pick, free list
store_path             3,869    skid, port register, S2, staging write
fill_merge             3,509    F1 to F3 registers, byte merge, merged-sector buffer
load_path              3,156    skid, port register, L2 holding register, parked record
l1_write_arb           2,498    late-store register, l1_wr register
event_counters         2,406    ten 32-bit counters and their snapshots
miss_request           1,761    request-pending bits and picker
tex_pipe               1,152    two 576-bit stages
SRAM wrappers          3,987    five 1R1W and four 1RW collars
test, APB, crossings   1,802    TAP, BIST engine, APB registers, handshakes, synchronizers
=====================  =======  ==============================================================

The alignment network alone is twice the plan's estimate of a fifth of 50,000 cells. That is the
main reason the total is over the plan. None of it is padding: every lane needs its own select of
four bytes out of 32 and its extension.
