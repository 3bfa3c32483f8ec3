# =============================================================================
# views.mk  Blois-MRE hand-off views of the metal ECO
# =============================================================================

ECO_BUILD          ?= build/$(DESIGN)_eco
ECO_DB             ?= $(ECO_BUILD)/8_metal_eco.odb
ECO_VIEWS          ?= $(ECO_BUILD)/views
ECO_VIEWS_LOGS     ?= $(ECO_BUILD)/logs
ECO_VIEWS_RELEASE  ?= views/1.1
ECO_VIEWS_SCRIPTS  := eco/views.tcl $(FLOW)/setup.tcl $(FLOW)/config.tcl flow/lib/platform.tcl $(SDC)
COMPARE_TOLERANCE_PS ?= 2.0

.PHONY: eco_views eco_views_commit eco_views_compare eco_views_compare_fails

eco_views: $(ECO_VIEWS)/$(DESIGN)_ss.lib $(ECO_VIEWS)/$(DESIGN)_ff.lib $(ECO_VIEWS)/$(DESIGN)_shift.sdc

# The database is named by its absolute path, which no rule builds, so that
# make only reads its date here and never reruns the stages behind it
ECO_DB_FILE := $(abspath $(ECO_DB))

# One session a corner, so that each model holds its own corner's delays.
# The SS session also writes the abstract, the netlist and the functional SDC.
$(ECO_VIEWS)/$(DESIGN)_ss.lib: $(ECO_DB_FILE) $(ECO_VIEWS_SCRIPTS) | $(BUILD)/lib/.done
	@mkdir -p $(ECO_VIEWS_LOGS)
	ECO_DB=$(ECO_DB) VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=slow \
	    $(OPENROAD_RUN) -log $(ECO_VIEWS_LOGS)/views_ss.log eco/views.tcl

$(ECO_VIEWS)/$(DESIGN)_ff.lib: $(ECO_DB_FILE) $(ECO_VIEWS_SCRIPTS) | $(BUILD)/lib/.done
	@mkdir -p $(ECO_VIEWS_LOGS)
	ECO_DB=$(ECO_DB) VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=fast \
	    $(OPENROAD_RUN) -log $(ECO_VIEWS_LOGS)/views_ff.log eco/views.tcl

# The shift mode reads the SS session's extraction
$(ECO_VIEWS)/$(DESIGN)_shift.sdc: $(ECO_VIEWS)/$(DESIGN)_ss.lib
	ECO_DB=$(ECO_DB) VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=slow VIEW_MODE=shift \
	    $(OPENROAD_RUN) -log $(ECO_VIEWS_LOGS)/views_shift.log eco/views.tcl

eco_views_commit: eco_views
	@mkdir -p $(ECO_VIEWS_RELEASE)
	cp $(addprefix $(ECO_VIEWS)/,$(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib) $(ECO_VIEWS_RELEASE)/

# ------------------------------------------------------------- comparison ---

# Each model against the netlist and SPEF of its views at its own corner
ECO_COMPARE = COMPARE_WORK=$(ECO_BUILD)/compare VIEW_DIR=$(ECO_VIEWS) \
    COMPARE_TOLERANCE_PS=$(COMPARE_TOLERANCE_PS) sta -no_splash -exit eco/compare_views.tcl

eco_views_compare: eco_views
	@mkdir -p $(ECO_VIEWS_LOGS)
	@status=0; \
	for corner in slow fast; do \
	    suffix=$$(case $$corner in slow) echo ss;; fast) echo ff;; esac); \
	    COMPARE_CORNER=$$corner COMPARE_MODEL=$(ECO_VIEWS)/$(DESIGN)_$$suffix.lib $(ECO_COMPARE) \
	        > $(ECO_VIEWS_LOGS)/compare_$$suffix.log 2>&1 || status=1; \
	    sed -n '/^Model /,$$p' $(ECO_VIEWS_LOGS)/compare_$$suffix.log; \
	    grep -q "^PASS compare_views" $(ECO_VIEWS_LOGS)/compare_$$suffix.log || status=1; \
	done; \
	exit $$status

# Release 1.0's FF model holds the late clock-to-output delay and no
# derate, so its early clock-to-output and hold figures must fail
eco_views_compare_fails: eco_views
	@mkdir -p $(ECO_VIEWS_LOGS)
	@COMPARE_CORNER=fast COMPARE_MODEL=views/$(DESIGN)_ff.lib $(ECO_COMPARE) \
	    > $(ECO_VIEWS_LOGS)/compare_broken.log 2>&1; \
	status=$$?; sed -n '/^Model /,$$p' $(ECO_VIEWS_LOGS)/compare_broken.log; \
	if [ $$status -ne 0 ] && grep -q "early clock-to-output .* FAIL$$" $(ECO_VIEWS_LOGS)/compare_broken.log \
	    && grep -q "hold constraint .* FAIL$$" $(ECO_VIEWS_LOGS)/compare_broken.log \
	    && ! grep -q MISSING $(ECO_VIEWS_LOGS)/compare_broken.log; then \
	    echo "PASS eco_views_compare_fails the FF model of release 1.0 fails"; \
	else \
	    echo "FAIL eco_views_compare_fails the FF model of release 1.0 passed or did not run"; exit 1; \
	fi
