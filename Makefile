# =============================================================================
# Makefile  Blois-MRE implementation flow
# =============================================================================

SHELL      := /bin/bash
DESIGN     := blois_mre
THREADS    ?= 8
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
OPENROAD   ?= openroad
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS      ?= yosys

BUILD      ?= build/$(DESIGN)
FLOW       := flow/$(DESIGN)
STAMPS     := $(BUILD)/stamps
LOGS       := $(BUILD)/logs
CONFIG     := $(FLOW)/config.tcl
SDC        := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
PLATFORM   := $(FLOW_HOME)/platforms/asap7

# Core period of the build in ps, read by the flow and both SDCs. The one
# layout is closed at the 1.0 GHz grade and signed off at 850 MHz as well.
CORE_PERIOD_PS ?= 1000

export FLOW_HOME THREADS CORE_PERIOD_PS
export BUILD_DIR := $(BUILD)

# RTL from design.json, else every unit with the package first. Macro
# simulation models are not synthesized.
ifneq ($(wildcard design.json),)
RTL_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES  ?= $(wildcard rtl/mre_pkg.sv) $(filter-out rtl/mre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_RTL  := $(filter-out rtl/macros/%,$(RTL_FILES))

OPENROAD_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit

# Wall time of each stage, appended to one file per build
TIMED = scripts/stage_time.sh $(BUILD)/stage_times.txt $@

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final views views_commit eco check check_selftest clean FORCE
.PHONY: scan_check scan_check_selftest x_check x_check_selftest x_check_netlist x_check_netlist_selftest

all: place cts route final eco

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb $(BUILD)/reports/3_place.png
cts:       $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts.png
route:     $(BUILD)/5_route.odb $(BUILD)/reports/5_route.png
final:     $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png
eco:       $(BUILD)/7_eco.odb $(BUILD)/7_eco.gds $(BUILD)/reports/7_eco.png

# ------------------------------------------------------------ hash stamps ---

# A stamp holds the hash of a stage's inputs: its scripts, the previous
# database and its settings. It is rewritten only when that hash changes, so a
# stage reruns on a change of content, never of date alone.
define stamp
$(STAMPS)/$(1).sha: FORCE | $(3)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) $(3); THREADS=$(THREADS) tclsh flow/lib/settings.tcl $(CONFIG) $(4); } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LIB_SCRIPTS := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/settings.tcl $(FLOW)/setup.tcl

$(eval $(call stamp,synth,$(SYNTH_RTL) $(FLOW)/synth.tcl flow/lib/platform.tcl,$(BUILD)/lib/.done,synth))
$(eval $(call stamp,floorplan,$(LIB_SCRIPTS) $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FLOW)/scan.tcl,$(BUILD)/1_synth.v,floorplan pdn scan))
$(eval $(call stamp,place,$(LIB_SCRIPTS) $(FLOW)/place.tcl $(FLOW)/scan.tcl $(FLOW)/spares.tcl scripts/units.tcl $(SDC),$(BUILD)/2_floorplan.odb,place scan))
$(eval $(call stamp,cts,$(LIB_SCRIPTS) $(FLOW)/cts.tcl $(FLOW)/scan.tcl $(SDC),$(BUILD)/3_place.odb,cts place))
$(eval $(call stamp,route,$(LIB_SCRIPTS) $(FLOW)/route.tcl $(SDC),$(BUILD)/4_cts.odb,route cts place))
$(eval $(call stamp,eco,$(LIB_SCRIPTS) $(FLOW)/eco.tcl $(FLOW)/clock_trim.tcl $(SDC),$(BUILD)/6_final.odb,route cts place eco))
$(eval $(call stamp,final,$(LIB_SCRIPTS) $(FLOW)/final.tcl $(SDC),$(BUILD)/5_route.odb,final pdn))

# -------------------------------------------------------- Liberty copies ---

# Run-time copies of the compressed Liberty views
$(BUILD)/lib/.done:
	@mkdir -p $(@D)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_{SS,TT,FF}_nldm_2*.lib.gz; do \
	    gunzip -c $$lib > $(@D)/$$(basename $$lib .gz); \
	done
	touch $@

# ---------------------------------------------------------------- stages ---

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(BUILD)/reports
	@test -n "$(SYNTH_RTL)" || { echo "no RTL files"; exit 1; }
	@date +%s > $(LOGS)/1_synth.start
	RTL_FILES="$(SYNTH_RTL)" SYNTH_PASS=units $(YOSYS) -c $(FLOW)/synth.tcl \
	    > $(LOGS)/1_synth_units.log 2>&1 & units=$$!; \
	RTL_FILES="$(SYNTH_RTL)" SYNTH_PASS=flat $(YOSYS) -c $(FLOW)/synth.tcl \
	    > $(LOGS)/1_synth.log 2>&1; status=$$?; \
	wait $$units || { echo "unit report failed, see $(LOGS)/1_synth_units.log"; exit 1; }; \
	test $$status -eq 0 || { echo "synthesis failed, see $(LOGS)/1_synth.log"; exit 1; }
	@printf '%-28s %6d s  exit 0  %s\n' 1_synth.v $$(( $$(date +%s) - $$(cat $(LOGS)/1_synth.start) )) \
	    "$$(date -u +%Y-%m-%dT%H:%M:%SZ)" >> $(BUILD)/stage_times.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(TIMED) $(OPENROAD_RUN) -log $(LOGS)/2_floorplan.log $(FLOW)/floorplan.tcl

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(TIMED) $(OPENROAD_RUN) -log $(LOGS)/3_place.log $(FLOW)/place.tcl

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(TIMED) $(OPENROAD_RUN) -log $(LOGS)/4_cts.log $(FLOW)/cts.tcl

$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	$(TIMED) $(OPENROAD_RUN) -log $(LOGS)/5_route.log $(FLOW)/route.tcl

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(TIMED) $(OPENROAD_RUN) -log $(LOGS)/6_final.log $(FLOW)/final.tcl

# ------------------------------------------------------- floorplan check ---

CHECK_DBS := FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/3_place.odb REPAIRED_DB=$(BUILD)/7_eco.odb

check: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	$(CHECK_DBS) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The check must fail on a copy with a turned SRAM, a moved clock pin, a cut
# chain, a chain with a synchronizer first stage at its head and one at its
# end, a supply rail without vias and a wider die, and name each fault
check_selftest: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/broken
	$(CHECK_DBS) BROKEN_DB=$(BUILD)/broken/3_place.odb \
	    $(OPENROAD) -no_splash -exit scripts/break_floorplan.tcl > $(LOGS)/break_floorplan.log 2>&1
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/broken/3_place.odb \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/reports/check_broken.txt 2>&1; \
	status=$$?; \
	grep -q "^FAIL macro_orientation" $(BUILD)/reports/check_broken.txt && \
	grep -q "^FAIL pin_sides" $(BUILD)/reports/check_broken.txt && \
	grep -q "^FAIL scan_chains" $(BUILD)/reports/check_broken.txt && \
	grep -q "^INFO scan problem: chain 0 ends on synchronizer stage u_apb_regs.u_sync_core_toggles.first_stage" \
	    $(BUILD)/reports/check_broken.txt && \
	grep -q "^INFO scan problem: chain 0 puts .* after synchronizer stage u_apb_regs.u_sync_core_toggles.first_stage" \
	    $(BUILD)/reports/check_broken.txt && \
	grep -q "^FAIL outline_ratio" $(BUILD)/reports/check_broken.txt && \
	grep -q "^FAIL rail_vias" $(BUILD)/reports/check_broken.txt && \
	test $$status -eq 1 && echo "check_floorplan fails on the broken copy, as it must"

# ------------------------------------------------------ scan and X checks ---

# The scan check reads the placed database as it stands and fails when it is
# missing. SCAN_DB can name a later stage, such as $(BUILD)/6_final.odb.
SCAN_DB ?= $(BUILD)/3_place.odb

scan_check:
	BUILD=$(BUILD) SCAN_DB=$(SCAN_DB) scripts/scan_shift.sh

# A copy with chain 5 cut must fail, and name that chain
scan_check_selftest:
	@mkdir -p $(LOGS)
	@BUILD=$(BUILD) SCAN_DB=$(SCAN_DB) SCAN_CUT=5 scripts/scan_shift.sh > $(LOGS)/scan_check_cut.log 2>&1; \
	status=$$?; cat $(LOGS)/scan_check_cut.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL chain 5 " $(LOGS)/scan_check_cut.log; then \
	    echo "PASS scan_check_selftest the cut chain 5 fails"; \
	else \
	    echo "FAIL scan_check_selftest the cut chain 5 was not found"; exit 1; \
	fi

x_check:
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/x_check.sh

# A copy of the RTL whose pix_out_valid flop has no reset must fail on it
x_check_selftest:
	@mkdir -p $(LOGS)
	@BUILD=$(BUILD) PYTHON=$(PYTHON) X_BREAK=1 scripts/x_check.sh > $(LOGS)/x_check_broken.log 2>&1; \
	status=$$?; cat $(LOGS)/x_check_broken.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pix_out_valid " $(LOGS)/x_check_broken.log; then \
	    echo "PASS x_check_selftest pix_out_valid without reset fails"; \
	else \
	    echo "FAIL x_check_selftest pix_out_valid without reset was not found"; exit 1; \
	fi

# The same check on the final netlist with the cell models
X_NETLIST ?= $(BUILD)/7_eco.v

x_check_netlist:
	BUILD=$(BUILD) PYTHON=$(PYTHON) X_NETLIST=$(X_NETLIST) scripts/x_check.sh

# A netlist copy in which the pix_out_valid flop's reset input is cut must
# fail on it
x_check_netlist_selftest:
	@mkdir -p $(LOGS)
	@BUILD=$(BUILD) PYTHON=$(PYTHON) X_NETLIST=$(X_NETLIST) X_BREAK=1 scripts/x_check.sh \
	    > $(LOGS)/x_check_netlist_broken.log 2>&1; \
	status=$$?; cat $(LOGS)/x_check_netlist_broken.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pix_out_valid " $(LOGS)/x_check_netlist_broken.log; then \
	    echo "PASS x_check_netlist_selftest pix_out_valid with its reset cut fails"; \
	else \
	    echo "FAIL x_check_netlist_selftest pix_out_valid with its reset cut was not found"; exit 1; \
	fi

# ------------------------------------------------------------- testbench ---

# Runs of STATUS.CORE_RESET_SEEN alone, each on the one-frame case of the APB
# test. The sign-off bench has the same checks inside its reset_core and
# resets runs, because it takes twelve runs at most.
STATUS_RUNS := "+test=seen_sticky +case=apb" \
               "+test=seen_w1c +case=apb" \
               "+test=seen_irq +case=apb" \
               "+test=seen_presetn +case=apb" \
               "+test=seen_readback +case=apb" \
               "+test=seen_access +case=apb" \
               "+test=seen_order +order=presetn_first +case=apb" \
               "+test=seen_order +order=rst_n_first +case=apb" \
               "+test=seen_order +order=together +case=apb"

# The bench with the divider and register-file rules bound in, on the runs of
# design.json, the STATUS runs and the stream case of the tallest stripe and
# the widest frame
.PHONY: bench bench_assert_selftest bench_netlist longtest
bench:
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/bench.sh --design $(STATUS_RUNS) "+test=stream +case=tall_stripes"

# The STATUS runs on a netlist with the cell models
NETLIST ?= $(BUILD)/7_eco.v

bench_netlist:
	BUILD=$(BUILD) PYTHON=$(PYTHON) NETLIST=$(NETLIST) scripts/bench_netlist.sh $(STATUS_RUNS)

# The divider alone against the C model's gain and offset, with back-to-back
# divisions, and a copy with a wrong selection bound, which must fail
.PHONY: divider_bench divider_bench_selftest
divider_bench:
	BUILD=$(BUILD) scripts/divider_bench.sh

divider_bench_selftest:
	BUILD=$(BUILD) scripts/divider_bench.sh --selftest

# Clock-gated SRAM wrappers against those of release 1.1 by k-induction,
# the retimed regression and window with the control unit's decode, and the
# retimed lanes, line buffers and tile accumulator against those of release
# 1.2, and broken copies of each, which must fail the same proof
.PHONY: prove prove_selftest
prove:
	BUILD=$(BUILD) formal/run.sh; sram=$$?; \
	BUILD=$(BUILD) formal/retime.sh; retime=$$?; \
	BUILD=$(BUILD) formal/regress.sh; regress=$$?; \
	test $$sram -eq 0 && test $$retime -eq 0 && test $$regress -eq 0

prove_selftest:
	BUILD=$(BUILD) formal/run.sh --selftest; sram=$$?; \
	BUILD=$(BUILD) formal/retime.sh --selftest; retime=$$?; \
	BUILD=$(BUILD) formal/regress.sh --selftest; regress=$$?; \
	test $$sram -eq 0 && test $$retime -eq 0 && test $$regress -eq 0

# The lanes against those of release 1.2 on random operands, two advances
# later, and broken copies of the lane, which must fail it
.PHONY: lane_bench lane_bench_selftest
lane_bench:
	BUILD=$(BUILD) scripts/lane_bench.sh

lane_bench_selftest:
	BUILD=$(BUILD) scripts/lane_bench.sh --selftest

# Handshake ports in the first cycle of each synchronized reset: core resets
# in a full-rate stream and APB resets around a COEF read and in the setup
# cycle of register accesses, and copies without the reset gates, which must
# stop on the port rules
.PHONY: reset_port_bench reset_port_bench_selftest
reset_port_bench:
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/reset_port_bench.sh

reset_port_bench_selftest:
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/reset_port_bench.sh --selftest

# Each rule and each stripe checksum must stop a run on a broken copy
bench_assert_selftest:
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/bench_selftest.sh

# Two frames of 16 stripes of 7,680 lines, which fill the tile map to word
# 255. Outside CI: the model takes about 20 s and the run 7 minutes.
longtest:
	$(MAKE) -C model long_cases
	git diff --exit-code --stat tests/cases
	BUILD=$(BUILD) PYTHON=$(PYTHON) scripts/bench.sh "+test=stream +case=full_frame"

# ---------------------------------------------------------------- images ---

LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
        $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $(PLATFORM)/lef/fakeram7_128x64.lef \
        $(PLATFORM)/lef/fakeram_256x64.lef

$(BUILD)/reports/%.png: $(BUILD)/%.odb
	$(IMAGE_PYTHON) flow/lib/layout_image.py $(BUILD)/$*.def $@ $(LEFS) > $(LOGS)/$*_image.log 2>&1

# The placed cells by unit: scripts/count_units.tcl gives each cell its unit
# and the table of centroids, and the picture of the specification is drawn
# from that assignment. It reads the placed database as it stands.
.PHONY: units_image
UNITS := $(BUILD)/reports/3_place_units

units_image:
	@mkdir -p $(BUILD)/reports $(LOGS)
	PLACED_DB=$(BUILD)/3_place.odb UNITS_FILE=$(UNITS).txt \
	    $(OPENROAD) -no_splash -exit scripts/count_units.tcl > $(UNITS).rpt 2>&1 \
	    || { cat $(UNITS).rpt; exit 1; }
	$(IMAGE_PYTHON) flow/lib/layout_image.py $(BUILD)/3_place.def $(UNITS).png --units $(UNITS).txt \
	    $(LEFS) > $(LOGS)/3_place_units_image.log 2>&1
	cp $(UNITS).png doc/images/blois_mre_units.png
	@grep -A 40 "^unit " $(UNITS).rpt

# ----------------------------------------------------------- GDS and views ---

CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/%.gds: $(BUILD)/%.odb flow/lib/write_gds.py
	$(TIMED) $(IMAGE_PYTHON) flow/lib/write_gds.py $(PLATFORM)/KLayout/asap7.lyt $(BUILD)/$*.def $@ \
	    $(DESIGN) $(LEFS) $(CELL_GDS) > $(LOGS)/$*_gds.log 2>&1

# The round reroutes every signal net on its guides: with only the nets near
# the changed cells the router stopped on an untouched pin (run 8)
ECO_REROUTE ?= all
$(BUILD)/7_eco.odb: $(STAMPS)/eco.sha
	ECO_REROUTE=$(ECO_REROUTE) $(TIMED) $(OPENROAD_RUN) -log $(LOGS)/7_eco.log $(FLOW)/eco.tcl

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------- sign-off ---

# Rebuilds every stage that changed, the GDS and the views, and runs the
# sign-off command beside the own checks (scripts/signoff.sh)
.PHONY: signoff figures_selftest clock_report_selftest
SIGNOFF_THREADS ?= 7

signoff: all views
	BUILD=$(BUILD) THREADS=$(SIGNOFF_THREADS) $(TIMED) scripts/signoff.sh

# The own figures must fail on a bad input: an SLVT limit below the layout's
# share and a cell limit of one on the final database, and the floorplan
# database, which holds no spare group yet
figures_selftest:
	@FIGURES_DB=$(BUILD)/7_eco.odb FIGURES_SLVT_LIMIT_PCT=-1 FIGURES_CELL_LIMIT=1 \
	    $(OPENROAD) -no_splash -exit scripts/layout_figures.tcl > $(LOGS)/figures_broken.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) " $(LOGS)/figures_broken.log; \
	FIGURES_DB=$(BUILD)/2_floorplan.odb \
	    $(OPENROAD) -no_splash -exit scripts/layout_figures.tcl > $(LOGS)/figures_floorplan.log 2>&1; \
	floorplan_status=$$?; grep -E "^FAIL spare_groups" $(LOGS)/figures_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL slvt_share" $(LOGS)/figures_broken.log \
	    && grep -q "^FAIL cell_count" $(LOGS)/figures_broken.log \
	    && [ $$floorplan_status -ne 0 ] && grep -q "^FAIL spare_groups 0 " $(LOGS)/figures_floorplan.log; then \
	    echo "PASS figures_selftest the SLVT and cell limits and the missing spares fail"; \
	else \
	    echo "FAIL figures_selftest a bad input passed"; exit 1; \
	fi

clock_report_selftest:
	@CLOCK_DB=$(BUILD)/7_eco.odb CLOCK_SPEF=$(BUILD)/7_eco.spef CLOCK_CORNER=TT \
	    CLOCK_LIB_DIR=$(BUILD)/lib CLOCK_SKEW_LIMIT_PS=1 \
	    $(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $(LOGS)/clock_broken.log 2>&1; \
	status=$$?; grep -E "^(clk|pclk) " $(LOGS)/clock_broken.log; \
	if [ $$status -ne 0 ] && grep -qE "^clk .* FAIL$$" $(LOGS)/clock_broken.log; then \
	    echo "PASS clock_report_selftest a skew limit of 1 ps fails"; \
	else \
	    echo "FAIL clock_report_selftest a skew limit of 1 ps passed"; exit 1; \
	fi

# ------------------------------------------------------- power and drop ---

# Both read what a sign-off run wrote: the bench activity, and the drop at
# every cell's supply pin
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
.PHONY: unit_power ir_map

# Power by unit on the bench workload at TT and SS
unit_power:
	@mkdir -p $(BUILD)/reports
	for corner in TT SS; do \
	    POWER_DB=$(BUILD)/7_eco.odb POWER_SPEF=$(BUILD)/7_eco.spef POWER_CORNER=$$corner \
	    POWER_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl POWER_LIB_DIR=$(BUILD)/lib \
	    $(OPENROAD) -no_splash -exit scripts/unit_power.tcl > $(LOGS)/unit_power_$$corner.log 2>&1 || exit 1; \
	    sed -n '/^power on the workload/,$$p' $(LOGS)/unit_power_$$corner.log \
	        | tee $(BUILD)/reports/unit_power_$$corner.txt; \
	done

# Hold buffers by endpoint, clock leaves and stage, and clock arrivals by
# gate, SRAM and port registers, on the final database
.PHONY: census
census:
	@mkdir -p $(BUILD)/reports
	HOLD_DB=$(BUILD)/7_eco.odb HOLD_SPEF=$(BUILD)/7_eco.spef HOLD_LIB_DIR=$(BUILD)/lib HOLD_LOG_DIR=$(LOGS) HOLD_DEF_DIR=$(BUILD) \
	    HOLD_OUTPUT=$(BUILD)/reports/hold_census.txt \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/hold_census.tcl > $(LOGS)/hold_census.log 2>&1 \
	    || { tail -n 5 $(LOGS)/hold_census.log; exit 1; }
	ARRIVAL_DB=$(BUILD)/7_eco.odb ARRIVAL_SPEF=$(BUILD)/7_eco.spef ARRIVAL_LIB_DIR=$(BUILD)/lib \
	    ARRIVAL_OUTPUT=$(BUILD)/reports/clock_census.txt \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/clock_census.tcl > $(LOGS)/clock_census.log 2>&1 \
	    || { tail -n 5 $(LOGS)/clock_census.log; exit 1; }
	@cat $(BUILD)/reports/hold_census.txt $(BUILD)/reports/clock_census.txt

# Drop map of both rails for the specification
ir_map:
	$(IMAGE_PYTHON) scripts/ir_map.py $(SIGNOFF_RUN)/ir $(BUILD)/7_eco.def doc/images/$(DESIGN)_ir.png \
	    $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef

# ------------------------------------------------------------------- CI ---

.PHONY: ci
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/ci.sh

# ----------------------------------------------------------------- views ---

include scripts/views.mk
