# =============================================================================
# source.mk  Release 1.1 sources and their testbench runs
# =============================================================================

# The RTL and bench of release 1.0 stay as they are. Release 1.1 is the copy
# in ECO_SRC with the patches of eco/ applied.

ECO_BUILD    := build/blois_mre_eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_STAMP    := $(ECO_BUILD)/stamps/src.sha
ECO_PATCHES  := eco/mre_apb_regs.patch eco/bench.patch
ECO_COPIED   := rtl tb model tests design.json
ECO_SCRIPTS  := scripts/bench.sh scripts/cell_models.sh
ECO_INPUTS   := eco/source.mk $(ECO_PATCHES) eco/design.json $(ECO_COPIED) $(ECO_SCRIPTS)

# Runs of STATUS.CORE_RESET_SEEN alone, each on the one-frame case of the APB
# test. design.json holds the same parts inside the reset_core and resets
# runs, because the sign-off takes twelve runs at most.
ECO_NEW_RUNS := "+test=seen_sticky +case=apb" \
                "+test=seen_w1c +case=apb" \
                "+test=seen_irq +case=apb" \
                "+test=seen_presetn +case=apb" \
                "+test=seen_readback +case=apb" \
                "+test=seen_access +case=apb" \
                "+test=seen_order +order=presetn_first +case=apb" \
                "+test=seen_order +order=rst_n_first +case=apb" \
                "+test=seen_order +order=together +case=apb"

.PHONY: eco_src eco_bench eco_bench_fails eco_bench_netlist

# ---------------------------------------------------------- patched copy ---

# The stamp holds the hash of every input, so the copy is made again on a
# change of content, never of date alone
$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@for path in $(ECO_INPUTS); do \
	    test -e $$path || { echo "FAIL eco_src missing $$path"; exit 1; }; \
	done
	@find $(ECO_INPUTS) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off bench runs from the project's root and reads tests/cases
# there, so the patches may not change the cases. eco/design.json must be
# the patched design.json with its source paths in the copy.
$(ECO_SRC)/.done: $(ECO_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cp $(ECO_SCRIPTS) $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	diff -r -q tests $(ECO_SRC)/tests
	$(PYTHON) -c 'import json, sys; \
	    src, copy = json.load(open(sys.argv[1] + "/design.json")), json.load(open("eco/design.json")); \
	    src["files"] = [sys.argv[1] + "/" + path for path in src["files"]]; \
	    src["bench"]["files"] = [sys.argv[1] + "/" + path for path in src["bench"]["files"]]; \
	    sys.exit(0 if src == copy else "eco/design.json differs from the patched design.json")' $(ECO_SRC)
	touch $@

eco_src: $(ECO_SRC)/.done

# ------------------------------------------------------------- testbench ---

# Every run of the patched design.json, the new runs and the stream case of
# make bench, on the patched RTL
eco_bench: $(ECO_SRC)/.done
	cd $(ECO_SRC) && BENCH_WORK=$(CURDIR)/$(ECO_BUILD)/bench PYTHON=$(PYTHON) \
	    scripts/bench.sh --design $(ECO_NEW_RUNS) "+test=stream +case=tall_stripes"

# expect_failures WORK LOG: every new run in LOG must have stopped on a check
# of the bench. A build failure or a crash is no catch.
define expect_failures
	@failed=0; \
	grep -q "^bench: built" $(2) || { echo "FAIL $@ the bench was not built, see $(2)"; exit 1; }; \
	for arguments in $(ECO_NEW_RUNS); do \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	    first=$$(grep -h -m 1 "^BENCH FAIL" "$(1)/run.$$name.log" 2>/dev/null); \
	    if grep -q "^FAIL bench $$name " $(2) && [ -n "$$first" ]; then \
	        echo "PASS $@ $$name stops on $${first#BENCH FAIL }"; \
	    else \
	        echo "FAIL $@ $$name did not stop on a check, see $(1)/run.$$name.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
endef

# The new runs on the release 1.0 RTL must each fail. ECO_FAILS_RTL can name
# another RTL folder, such as the patched copy, on which the target fails.
ECO_FAILS_RTL ?= $(CURDIR)/rtl

eco_bench_fails: $(ECO_SRC)/.done
	-cd $(ECO_SRC) && BENCH_RTL=$(ECO_FAILS_RTL) BENCH_WORK=$(CURDIR)/$(ECO_BUILD)/bench_fails PYTHON=$(PYTHON) \
	    scripts/bench.sh $(ECO_NEW_RUNS) > $(CURDIR)/$(ECO_BUILD)/bench_fails.log 2>&1
	$(call expect_failures,$(ECO_BUILD)/bench_fails,$(ECO_BUILD)/bench_fails.log)

# The new runs on a netlist with the cell models. NETLIST_EXPECT=fail passes
# only when each run fails, as on the release 1.0 netlist $(BUILD)/7_eco.v.
NETLIST        ?=
NETLIST_RUNS   ?= $(ECO_NEW_RUNS)
NETLIST_EXPECT ?= pass

eco_bench_netlist: $(ECO_SRC)/.done
	@test -n "$(NETLIST)" || { echo "FAIL eco_bench_netlist no NETLIST given"; exit 1; }
ifeq ($(NETLIST_EXPECT),fail)
	-NETLIST=$(NETLIST) BENCH_SRC=$(ECO_SRC) BENCH_WORK=$(ECO_BUILD)/bench_netlist PYTHON=$(PYTHON) \
	    eco/bench_netlist.sh $(ECO_NEW_RUNS) > $(ECO_BUILD)/bench_netlist.log 2>&1
	$(call expect_failures,$(ECO_BUILD)/bench_netlist,$(ECO_BUILD)/bench_netlist.log)
else
	NETLIST=$(NETLIST) BENCH_SRC=$(ECO_SRC) BENCH_WORK=$(ECO_BUILD)/bench_netlist PYTHON=$(PYTHON) \
	    eco/bench_netlist.sh $(NETLIST_RUNS)
endif
