# =============================================================================
# eco.mk  Release 1.1 metal-only change on the 1.0 database
# =============================================================================

ECO_SRC_DONE := $(ECO_SRC)/.done
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_FINAL   := $(ECO_BUILD)/8_metal_eco
ECO_TIMED    = scripts/stage_time.sh $(ECO_BUILD)/stage_times.txt $@

.PHONY: eco_synth eco_cones metal_eco eco_check eco_check_fails eco_signoff

eco_synth: $(ECO_BUILD)/1_synth.v
eco_cones: $(ECO_BUILD)/cones.tcl
metal_eco: $(ECO_FINAL).odb $(ECO_FINAL).gds $(ECO_BUILD)/reports/8_metal_eco.png

# ------------------------------------------------------------ hash stamps ---

# As for the 1.0 stages, a stamp holds the hash of a stage's inputs and is
# rewritten only when their content changes
define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE | $(3)
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The patched RTL, without the macro models
ECO_RTL = $(filter-out %/macros/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

$(eval $(call eco_stamp,synth,$(FLOW)/synth.tcl $(FLOW)/config.tcl flow/lib/platform.tcl eco/design.json,$(ECO_SRC_DONE) $(BUILD)/lib/.done))
$(eval $(call eco_stamp,cones,eco/cones.py,$(BUILD)/7_eco.v $(ECO_BUILD)/1_synth.v))
$(eval $(call eco_stamp,metal,$(LIB_SCRIPTS) eco/metal_eco.tcl $(SDC),$(BUILD)/7_eco.odb $(BUILD)/logs/3_place.log $(ECO_BUILD)/cones.tcl))

# ------------------------------------------------------- patched synthesis ---

# The patched RTL through the 1.0 synthesis script: the netlist that the
# change is worked out from and that the 1.1 sign-off compares against
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	@rm -rf $(ECO_BUILD)/lib
	ln -s $(abspath $(BUILD)/lib) $(ECO_BUILD)/lib
	RTL_FILES="$(ECO_RTL)" SYNTH_PASS=flat BUILD_DIR=$(ECO_BUILD) $(ECO_TIMED) \
	    $(YOSYS) -c $(FLOW)/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || { echo "synthesis failed, see $(ECO_LOGS)/1_synth.log"; exit 1; }

# ------------------------------------------------------------ cone compare ---

# Changed and added registers, and the 1.0 nets that carry each function of
# the change
$(ECO_BUILD)/cones.tcl: $(ECO_STAMPS)/cones.sha
	$(PYTHON) eco/cones.py diff --old $(BUILD)/7_eco.v --new $(ECO_BUILD)/1_synth.v \
	    --lib $(BUILD)/lib --out $(ECO_BUILD) > $(ECO_LOGS)/cones.log 2>&1 \
	    || { cat $(ECO_LOGS)/cones.log; exit 1; }
	@cat $(ECO_BUILD)/cones.txt

# --------------------------------------------------------------- the ECO ---

# Every signal net is routed again on its guides, as in the 1.0 repair round:
# with the changed nets and their neighbours alone the router stopped on a
# far scan-enable pin (DRT-1231, run 13)
ECO_REROUTE ?= all
$(ECO_FINAL).odb: $(ECO_STAMPS)/metal.sha
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(BUILD) ECO_DIR=$(ECO_BUILD) ECO_REROUTE=$(ECO_REROUTE) $(ECO_TIMED) \
	    $(OPENROAD_RUN) -log $(ECO_LOGS)/8_metal_eco.log eco/metal_eco.tcl

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/lib/write_gds.py
	$(ECO_TIMED) $(IMAGE_PYTHON) flow/lib/write_gds.py $(PLATFORM)/KLayout/asap7.lyt $(ECO_FINAL).def $@ \
	    $(DESIGN) $(LEFS) $(CELL_GDS) > $(ECO_LOGS)/8_metal_eco_gds.log 2>&1

# The spares that the change used are drawn in magenta
$(ECO_BUILD)/reports/8_metal_eco.png: $(ECO_FINAL).odb
	$(IMAGE_PYTHON) flow/lib/layout_image.py $(ECO_FINAL).def $@ --mark $(ECO_BUILD)/reports/spares_used.txt \
	    $(LEFS) > $(ECO_LOGS)/8_metal_eco_image.log 2>&1

# ---------------------------------------------------------------- checks ---

ECO_MAP = $(shell sed -n 's/^\(spare_[^ ]*\) .* \(core_reset_seen\|irq_enable_seen\)$$/\1=u_apb_regs.\2/p' \
              $(ECO_BUILD)/reports/spares_used.txt)

# Every register of the patched synthesis has the same next state in the ECO
# netlist, on random states (a quick look; the sign-off proves it)
eco_check: $(ECO_FINAL).odb
	$(PYTHON) eco/cones.py check --old $(ECO_BUILD)/1_synth.v --new $(ECO_FINAL).v \
	    --lib $(BUILD)/lib --map $(ECO_MAP)

# The 1.0 netlist must fail the same comparison
eco_check_fails: $(ECO_FINAL).odb
	@if $(PYTHON) eco/cones.py check --old $(ECO_BUILD)/1_synth.v --new $(BUILD)/7_eco.v \
	        --lib $(BUILD)/lib --map $(ECO_MAP) > $(ECO_LOGS)/eco_check_fails.log 2>&1; then \
	    echo "FAIL eco_check_fails the 1.0 netlist passed"; exit 1; \
	else \
	    tail -n 3 $(ECO_LOGS)/eco_check_fails.log; \
	    echo "PASS eco_check_fails the 1.0 netlist differs"; \
	fi

# Sign-off of the ECO database and the own checks on it
eco_signoff: metal_eco
	BUILD=$(ECO_BUILD) THREADS=$(SIGNOFF_THREADS) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml \
	    SIGNOFF_OUT=build/signoff/$(DESIGN)_eco FINAL=$(ECO_FINAL) LIB_DIR=$(BUILD)/lib BASE_BUILD=$(BUILD) \
	    SCAN_LOG=$(ECO_BUILD)/reports/scan_lengths.txt KEY_PREFIX=eco_ \
	    $(ECO_TIMED) scripts/signoff.sh

# ------------------------------------------------- floorplan and scan ---

.PHONY: check_eco check_eco_selftest

# The floorplan and scan targets on the ECO database, whose placement is the
# repaired layout of release 1.0
check_eco:
	@mkdir -p $(ECO_BUILD)/reports
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(ECO_FINAL).odb REPAIRED_DB=$(ECO_FINAL).odb \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(ECO_BUILD)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The check must fail on copies whose first new register shifts from chain 1,
# is clocked from clk, or selects its multiplexer on test_mode
check_eco_selftest:
	@mkdir -p $(ECO_BUILD)/broken
	@for mode in scan_input clock select; do \
	    case $$mode in \
	        scan_input) want="^FAIL scan_chains .*chain 1 forks";; \
	        clock)      want="^FAIL scan_chains .*chain 0 clocked by";; \
	        select)     want="^FAIL scan_enable";; \
	    esac; \
	    broken=$(ECO_BUILD)/broken/$$mode.odb; \
	    PLACED_DB=$(ECO_FINAL).odb BROKEN_DB=$$broken ECO_BREAK=$$mode \
	        $(OPENROAD) -no_splash -exit scripts/break_eco_scan.tcl > $(ECO_BUILD)/broken/$$mode.log 2>&1 || exit 1; \
	    FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$$broken REPAIRED_DB=$$broken \
	        $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(ECO_BUILD)/broken/check_$$mode.txt 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$$want" $(ECO_BUILD)/broken/check_$$mode.txt; then \
	        echo "PASS check_eco_selftest $$mode fails"; \
	    else \
	        echo "FAIL check_eco_selftest $$mode was not found"; exit 1; \
	    fi; \
	done
