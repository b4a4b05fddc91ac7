# ============================================================================
#  gates.mk    Clock gate enable checks under poppy
# ============================================================================

GATE_POPPY  := poppy
GATE_DESIGN ?= design.json
GATE_CHECKS ?= tb/ime_gate_checks.sv
GATE_OUT    ?= build/gate_checks
GATE_JOBS   := 2

# The assertions are bound into the design, which sign-off's bench item
# refuses, so the locked testbench runs here a second time with them. Bench
# top, files, plusargs, time limit and timescale come from the design file,
# and the first clock's period is added to every run as sign-off adds it.
GATE_READ = python3 -c 'import json, shlex; \
  design = json.load(open("$(GATE_DESIGN)")); bench = design["bench"]; \
  words = lambda items: " ".join(shlex.quote(item) for item in items); \
  print("top=" + shlex.quote(bench["top"])); \
  print("files=(" + words(design["files"] + bench["files"]) + ")"); \
  print("includes=(" + words("-I" + folder for folder in design["inc"] + bench["inc"]) + ")"); \
  print("runs=(" + words(bench["plusargs"]) + ")"); \
  print("seconds=%d" % bench["seconds"]); \
  print("timescale=" + shlex.quote(bench["timescale"])); \
  print("period=%g" % design["clocks"][0]["period_ns"])'

# poppy keeps a second thread busy beside --threads 1, so two runs at once
# fill four cores. A run passes on exit 0 when its last line is BENCH PASS
# and it printed no BENCH FAIL, no error and no gate check line.
.PHONY: gate-checks
gate-checks:
	@rm -rf $(GATE_OUT) && mkdir -p $(GATE_OUT)
	@settings=$$($(GATE_READ)) || { echo "gate-checks FAIL  cannot read the bench of $(GATE_DESIGN)"; exit 1; }; \
	eval "$$settings"; \
	if [ $${#runs[@]} -eq 0 ]; then echo "gate-checks FAIL  no plusargs in $(GATE_DESIGN)"; exit 1; fi; \
	if [ -z "$(strip $(KIT_CELL_MODELS))" ]; then echo "gate-checks FAIL  no cell models"; exit 1; fi; \
	sources=(--timescale "$$timescale" --top "$$top" -DFUNCTIONAL $(KIT_CELL_MODELS) \
	  "$${includes[@]}" "$${files[@]}" $(GATE_CHECKS)); \
	\
	start=$$SECONDS; status=0; \
	timeout $$seconds $(GATE_POPPY) elab --build-threads 1 "$${sources[@]}" \
	  > $(GATE_OUT)/build.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL  build  $$((SECONDS - start)) s  exit $$status, see $(GATE_OUT)/build.log"; \
	  grep -m 3 -iE 'error' $(GATE_OUT)/build.log | sed 's/^/      /' || true; \
	  echo "gate-checks FAIL  build, 0 of $${#runs[@]} runs"; exit 1; \
	fi; \
	echo "PASS  build  $$((SECONDS - start)) s"; \
	\
	for run in "$${runs[@]}"; do \
	  while [ $$(jobs -rp | wc -l) -ge $(GATE_JOBS) ]; do wait -n || true; done; \
	  name=$$(echo "$$run" | sed 's/^+//; s/[^A-Za-z0-9_.=+-]/_/g'); \
	  log=$(GATE_OUT)/$$name.log; \
	  ( start=$$SECONDS; status=0; \
	    timeout $$seconds $(GATE_POPPY) sim --threads 1 --build-threads 1 --seed 1 "$${sources[@]}" \
	      $$run +period_ns=$$period > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ]; then reason="time-out after $$seconds s"; \
	    elif [ $$status -ne 0 ]; then reason="exit $$status"; \
	    elif grep -qE '^(ERROR|FATAL)|gate check' $$log; then reason="error lines"; \
	    elif grep -q 'BENCH FAIL' $$log; then reason="BENCH FAIL"; \
	    elif [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" != "BENCH PASS" ]; then reason="no closing BENCH PASS"; \
	    else reason=""; fi; \
	    if [ -z "$$reason" ]; then echo "PASS  $$name  $$((SECONDS - start)) s"; \
	    else echo "FAIL  $$name  $$((SECONDS - start)) s  $$reason, see $$log"; \
	      grep -m 3 -E '^(ERROR|FATAL)|gate check|BENCH FAIL' $$log | sed 's/^/      /' || true; fi \
	  ) > $$log.result & \
	done; \
	wait; \
	\
	failed=0; \
	for run in "$${runs[@]}"; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/[^A-Za-z0-9_.=+-]/_/g'); \
	  cat $(GATE_OUT)/$$name.log.result 2>/dev/null || echo "FAIL  $$name  no result"; \
	  grep -q '^PASS' $(GATE_OUT)/$$name.log.result 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	total=$${#runs[@]}; \
	if [ $$failed -eq 0 ]; then echo "gate-checks PASS  $$total of $$total runs"; \
	else echo "gate-checks FAIL  $$failed of $$total runs"; exit 1; fi
