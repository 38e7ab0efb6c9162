# Synthesis: the SRAM wrappers stay whole. Flattened, synthesis merges their
# equal BIST pipeline registers into one set, which would then drive all nine
# macros from one place instead of sitting beside each.
setattr -mod -set keep_hierarchy 1 sram_1r1w_128x64* sram_1rw_128x64*
