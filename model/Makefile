# Protocol models of the miss file, run outside CI

BUILD ?= ../build/model
THREADS ?= 4
RUN = python3 run_model.py --build $(BUILD) --threads $(THREADS)
TRACE = python3 run_model.py --build $(BUILD) --threads 1 --trace traces/$@.txt

# the load path held by a full park table, so that requests wait in the skid
STALL = PARK_COUNT=1 LOAD_LIMIT=4 STORE_LIMIT=1 OP_COUNT=5

# the architecture plan before the second review's rules
PLAN = RECOMPARE_ON_WAIT=false IDLE_AFTER_HOLD=0 L1_KEEP=0 STORE_IDLE=false

MESSAGE_TRACES = m_o1_lost_store m_o2_early_retire m_o3_lost_load m_l3_stale_miss \
	m_l4_stray_fill m_r1_waiting_miss m_r2_two_mshrs m_r3_evicted_line \
	m_r3_idle_without_compare m_r3_keep_too_short m_r4_store_order m_plan \
	m_mshr_limit_deadlock
PIPELINE_TRACES = p_o1_lost_store p_o2_early_retire p_o3_lost_load p_r1_waiting_miss \
	p_r1_replay_livelock p_r2_two_mshrs p_r3_evicted_line p_r3_idle_without_compare \
	p_r3_keep_too_short p_r4_store_order p_plan p_l2_join_state p_stale_at_cam \
	p_hold_from_load

.PHONY: all messages pipeline traces alternatives clean $(MESSAGE_TRACES) $(PIPELINE_TRACES)

all: messages pipeline

messages:
	$(RUN) messages.m messages
	$(RUN) messages.m messages_reset RESET_LIMIT=1 STORE_LIMIT=1

pipeline:
	$(RUN) pipeline.m pipeline
	$(RUN) pipeline.m pipeline_stall $(STALL)

traces: $(MESSAGE_TRACES) $(PIPELINE_TRACES)

# the late decision taken again at S2 from the state of that cycle
alternatives:
	$(RUN) pipeline.m pipeline_late_at_s2 LATE_AT_S2=true
	$(RUN) pipeline.m pipeline_late_at_s2_stall LATE_AT_S2=true $(STALL)

m_o1_lost_store:
	$(TRACE) messages.m $@ --expect "store lost" CLOSE_AT_READ=false
m_o2_early_retire:
	$(TRACE) messages.m $@ --expect "another line" HOLD_FOR_MATCHES=false
m_o3_lost_load:
	$(TRACE) messages.m $@ --expect "load lost" COMPARE_UPDATES=false
m_l3_stale_miss:
	$(TRACE) messages.m $@ --expect "older than|already holds" HOLD_ABOVE_DEPTH=false
m_l4_stray_fill:
	$(TRACE) messages.m $@ --expect "another line" RESET_WITH_PARTNERS=false RESET_LIMIT=1 STORE_LIMIT=1
m_r1_waiting_miss:
	$(TRACE) messages.m $@ --expect "older than|already holds" HOLD_FOR_WAITING=false
m_r2_two_mshrs:
	$(TRACE) messages.m $@ --expect "one MSHR per line" RECOMPARE_ON_WAIT=false
m_r3_evicted_line:
	$(TRACE) messages.m $@ --expect "no longer holds" IDLE_AFTER_HOLD=0 L1_KEEP=0
m_r3_idle_without_compare:
	$(TRACE) messages.m $@ --expect "older than|already holds" IDLE_AFTER_HOLD=1
m_r3_keep_too_short:
	$(TRACE) messages.m $@ --expect "no longer holds" L1_KEEP=1
m_r4_store_order:
	$(TRACE) messages.m $@ --expect "older than" STORE_IDLE=false
m_plan:
	$(TRACE) messages.m $@ --expect "failed" HOLD_FOR_WAITING=false $(PLAN)
m_mshr_limit_deadlock:
	$(TRACE) messages.m $@ --threads $(THREADS) --expect "allocation can be served" \
		LINE_COUNT=3 STORE_SLOTS=3 STORE_LIMIT=3

p_o1_lost_store:
	$(TRACE) pipeline.m $@ --expect "store lost" CLOSE_AT_READ=false
p_o2_early_retire:
	$(TRACE) pipeline.m $@ --expect "another line" HOLD_FOR_MATCHES=false
p_o3_lost_load:
	$(TRACE) pipeline.m $@ --expect "load lost" COMPARE_UPDATES=false
p_r1_waiting_miss:
	$(TRACE) pipeline.m $@ --expect "older than|already holds" HOLD_FOR_WAITING=0 IDLE_AFTER_HOLD=0 $(STALL)
p_r1_replay_livelock:
	$(TRACE) pipeline.m $@ --expect "violated" HOLD_FOR_WAITING=1
p_r2_two_mshrs:
	$(TRACE) pipeline.m $@ --expect "one MSHR per line" RECOMPARE_ON_WAIT=false
p_r3_evicted_line:
	$(TRACE) pipeline.m $@ --expect "no longer holds" IDLE_AFTER_HOLD=0 L1_KEEP=0
p_r3_idle_without_compare:
	$(TRACE) pipeline.m $@ --expect "older than|already holds" IDLE_AFTER_HOLD=1 $(STALL)
p_r3_keep_too_short:
	$(TRACE) pipeline.m $@ --expect "no longer holds" L1_KEEP=1
p_r4_store_order:
	$(TRACE) pipeline.m $@ --expect "older than" STORE_IDLE=false
p_plan:
	$(TRACE) pipeline.m $@ --expect "failed" HOLD_FOR_WAITING=0 $(PLAN)
p_l2_join_state:
	$(TRACE) pipeline.m $@ --expect "load lost" JOIN_TAKES_STATE=false $(STALL)
p_stale_at_cam:
	$(TRACE) pipeline.m $@ --expect "older than|already holds" STALE_AT_CAM=false $(STALL)
p_hold_from_load:
	$(TRACE) pipeline.m $@ --expect "older than|already holds" HOLD_FROM_LOAD=false

clean:
	rm -rf $(BUILD)
