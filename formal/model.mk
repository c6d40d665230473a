# ============================================================================
# model.mk : throughput model and protocol model checks
# ============================================================================

MODEL_DIR      ?= build/model
FORMAL_DIR     := $(MODEL_DIR)/formal
RUMUR_FLAGS    := --threads 4 --deadlock-detection off --max-errors 20
MODEL_CFLAGS   := -O2 -mcx16
MODEL_TIMEOUT  := 300

# Each check is "model variant expectation": pass, or the error text that the
# variant must report. A variant changes one constant of the model.
MODEL_CHECKS := \
	line_protocol:base:pass \
	line_protocol:CANCEL=0:paired_with_a_new_request \
	pairing_pipeline:base:pass \
	pairing_pipeline:PREV_VALID=0:ray_without_a_new-line_flag \
	pairing_pipeline:FORGET_CLEARS=0:ray_without_a_new-line_flag \
	pairing_pipeline:BYPASS=0:line_to_pair_over_five_cycles \
	pairing_two_port:base:pass \
	pairing_two_port:READ_AFTER_WRITE=0:read_meets_write \
	pairing_two_port:STALL=2:pairing_stalls_with_its_ray \
	pairing_two_port:PREV_VALID=0:ray_without_a_new-line_flag \
	pairing_two_port:FORGET_CLEARS=0:ray_without_a_new-line_flag

# Each check is "task expectation": pass, or the assertion that the task must
# fail. The wide task lets the run length reach RUN_LENGTH + 1.
COLLECT_END_CHECKS := \
	crossing:pass \
	crossing_cover:pass \
	former:pass \
	former_cover:pass \
	former_wide:last_entry_closed

.PHONY: model model-throughput model-rate model-two-port model-formal model-collect-end

model: model-throughput model-rate model-two-port model-formal model-collect-end

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

model-throughput:
	mkdir -p $(MODEL_DIR)
	python3 model/nf_throughput.py > $(MODEL_DIR)/throughput.txt
	tail -n 2 $(MODEL_DIR)/throughput.txt

# The line path attempts over 3,000 seeds of the model's rate scan, about
# ten minutes
model-rate:
	mkdir -p $(MODEL_DIR)
	python3 model/nf_throughput.py --rate-scan --jobs 4 > $(MODEL_DIR)/rate_scan.txt
	cat $(MODEL_DIR)/rate_scan.txt

# Staging depth of the two-port derivative at seeds 1 to 22,000 and the
# ring's smallest and largest run length and at the default, about 50
# minutes on ten jobs
model-two-port:
	mkdir -p $(MODEL_DIR)
	python3 model/nf_throughput.py --two-port --seeds 22000 --jobs 10 --run-lengths 16,30,48 \
	    > $(MODEL_DIR)/two_port.txt; status=$$?; cat $(MODEL_DIR)/two_port.txt; exit $$status

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

model-formal:
	mkdir -p $(FORMAL_DIR)
	@status=0; \
	for check in $(MODEL_CHECKS); do \
	  name=$${check%%:*}; rest=$${check#*:}; variant=$${rest%%:*}; expect=$${rest#*:}; \
	  tag=$$name; source=formal/$$name.m; \
	  if [ "$$variant" != base ]; then \
	    constant=$${variant%%=*}; value=$${variant#*=}; tag=$${name}_$$constant; \
	    sed -E "s/^( *$$constant:) *[0-9]+;/\1 $$value;/" $$source > $(FORMAL_DIR)/$$tag.m; \
	    grep -Eq "^ *$$constant: $$value;" $(FORMAL_DIR)/$$tag.m || { echo "FAIL $$tag: no constant $$constant"; status=1; continue; }; \
	    source=$(FORMAL_DIR)/$$tag.m; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $(FORMAL_DIR)/$$tag.c $$source \
	    && gcc $(MODEL_CFLAGS) -o $(FORMAL_DIR)/$$tag $(FORMAL_DIR)/$$tag.c -lpthread \
	    || { echo "FAIL $$tag: does not build"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $(FORMAL_DIR)/$$tag > $(FORMAL_DIR)/$$tag.log 2>&1; result=$$?; \
	  states=$$(grep -o '[0-9]* states' $(FORMAL_DIR)/$$tag.log | tail -n 1); \
	  if [ $$result -eq 124 ]; then \
	    echo "FAIL $$tag: over $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$result -eq 0 ] && grep -q "No error found" $(FORMAL_DIR)/$$tag.log; then \
	      echo "PASS $$tag: $$states, no error"; \
	    else \
	      echo "FAIL $$tag: see $(FORMAL_DIR)/$$tag.log"; status=1; \
	    fi; \
	  else \
	    message=$$(echo $$expect | tr _ ' '); \
	    if [ $$result -ne 0 ] && grep -q "$$message" $(FORMAL_DIR)/$$tag.log; then \
	      echo "PASS $$tag: counterexample found ($$message)"; \
	    else \
	      echo "FAIL $$tag: expected the error '$$message'"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Collect buffer proofs
# ----------------------------------------------------------------------------

model-collect-end:
	mkdir -p $(FORMAL_DIR)
	@status=0; \
	for check in $(COLLECT_END_CHECKS); do \
	  task=$${check%%:*}; expect=$${check#*:}; work=$(FORMAL_DIR)/collect_end_$$task; \
	  timeout -k 10 $(MODEL_TIMEOUT) sby -f -d $$work formal/collect_end.sby $$task > $$work.log 2>&1; result=$$?; \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$work.log); \
	  if [ $$result -eq 124 ]; then \
	    echo "FAIL $$task: over $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$result -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$work.log \
	       && { case $$task in *_cover) true ;; *) grep -q "successful proof by k-induction" $$work.log ;; esac; }; then \
	      echo "PASS $$task: $$seconds s"; \
	    else \
	      echo "FAIL $$task: see $$work.log"; status=1; \
	    fi; \
	  else \
	    if [ $$result -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$work.log \
	       && grep -q "failed assertion .*\.$$expect at" $$work.log; then \
	      echo "PASS $$task: counterexample ($$expect), $$seconds s"; \
	    else \
	      echo "FAIL $$task: expected $$expect to fail, see $$work.log"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
