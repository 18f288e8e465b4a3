# ---------------------------------------------------------------
# Makefile   Murphi protocol models of Magpie-PDR
# ---------------------------------------------------------------

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)

RUMUR     := rumur
CC        := cc
CFLAGS    := -O2 -mcx16 -pthread
THREADS   := 4
LIMIT     := 300

# =============================================================
# Runs
# =============================================================

# Each run is a copy of one model with some constants set (NAME=VALUE).

cl_loop4_SRC   := context_loop
cl_loop4_SET   := WB_ENTRIES=4 STREAMS=2 MAX_BEATS=2 TASK_EVENTS=false

cl_evict4_SRC  := context_loop
cl_evict4_SET  := WB_ENTRIES=4 STREAMS=3 MAX_BEATS=1 TASK_EVENTS=false

cl_task4_SRC   := context_loop
cl_task4_SET   := WB_ENTRIES=4 STREAMS=2 MAX_BEATS=1 TASK_EVENTS=true TASK_SLOTS=2

cl_evict3_SRC  := context_loop
cl_evict3_SET  := WB_ENTRIES=3 STREAMS=3 MAX_BEATS=2 TASK_EVENTS=false

cl_task3_SRC   := context_loop
cl_task3_SET   := WB_ENTRIES=3 STREAMS=2 MAX_BEATS=2 TASK_EVENTS=true TASK_SLOTS=1

sp_faults_SRC  := stream_protocol
sp_faults_SET  := LOSSES=false FAULTS=true CONCURRENT=false OTHER_CONN=true

sp_tasks_SRC   := stream_protocol
sp_tasks_SET   := LOSSES=false FAULTS=false CONCURRENT=true OTHER_CONN=true MAX_R2T=0

sp_tasks_r2t_SRC := stream_protocol
sp_tasks_r2t_SET := LOSSES=false FAULTS=false CONCURRENT=true OTHER_CONN=false MAX_R2T=1

sp_losses_SRC  := stream_protocol
sp_losses_SET  := LOSSES=true FAULTS=false CONCURRENT=false OTHER_CONN=true MAX_R2T=0

sp_losses_r2t_SRC := stream_protocol
sp_losses_r2t_SET := LOSSES=true FAULTS=false CONCURRENT=false OTHER_CONN=false MAX_R2T=1

RUNS := cl_loop4 cl_evict4 cl_task4 cl_evict3 cl_task3 sp_faults sp_tasks sp_tasks_r2t sp_losses sp_losses_r2t

# Counterexamples: each turns one rule off and must fail with the message given

cx_tag_write_SRC    := context_loop
cx_tag_write_SET    := $(cl_evict4_SET) TAG_WRITE_HOLD=false
cx_tag_write_EXPECT := tag lookup differs from the accept order

cx_partner_SRC      := context_loop
cx_partner_SET      := WB_ENTRIES=4 STREAMS=2 MAX_BEATS=1 TASK_EVENTS=false PARTNER_AT_PA3=false
cx_partner_EXPECT   := partner word taken from an unfilled buffer entry

cx_status_SRC       := stream_protocol
cx_status_SET       := LOSSES=false FAULTS=false OTHER_CONN=false STAT_LEARN=false
cx_status_EXPECT    := SEQ raised on a legal command

cx_gap_SRC          := stream_protocol
cx_gap_SET          := LOSSES=true FAULTS=false OTHER_CONN=false GAP_UNLEARN=false
cx_gap_EXPECT       := SEQ raised on a legal command

cx_r2t_SRC          := stream_protocol
cx_r2t_SET          := LOSSES=false FAULTS=false OTHER_CONN=false IMMEDIATE=0 R2T_RESTART=false
cx_r2t_EXPECT       := slot follows the task's DataSN and offset

cx_closed_SRC       := stream_protocol
cx_closed_SET       := LOSSES=false FAULTS=true CONCURRENT=false OTHER_CONN=false MAX_R2T=0 CLOSED_WINDOW=false
cx_closed_EXPECT    := CmdSN outside the window missed

COUNTEREXAMPLES := cx_tag_write cx_partner cx_status cx_gap cx_r2t cx_closed

# =============================================================
# Targets
# =============================================================

.PHONY: all model counterexamples clean FORCE
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

all model: $(RUNS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.fail)

clean:
	rm -rf $(BUILD)

# Model copy with the run's constants
$(BUILD)/%.m: $(MODEL_DIR)/$$($$*_SRC).m $(MODEL_DIR)/Makefile
	@mkdir -p $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name *:" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name *:[^;]*;/  $$name : $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

# Verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(if $(filter stream_protocol,$($*_SRC)),stuck,off) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the verifier finishes in time and reports no error
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	@echo "run $*"
	@rc=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	grep -h "states, " $(BUILD)/$*.log | sed "s/^[[:space:]]*/  $*: /"; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -h "failed\|error:" $(BUILD)/$*.log | head -3; \
	  echo "FAIL $* (exit $$rc, log $(BUILD)/$*.log)"; exit 1; \
	fi
	@touch $@

# A counterexample passes only when the verifier fails with the expected message
$(BUILD)/%.fail: $(BUILD)/%.bin FORCE
	@echo "run $* (expected to fail)"
	@rc=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ] || ! grep -q "$($*_EXPECT)" $(BUILD)/$*.log; then \
	  echo "FAIL $*: '$($*_EXPECT)' not found (exit $$rc, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "  $*: $($*_EXPECT), trace in $(BUILD)/$*.log"
	@touch $@
