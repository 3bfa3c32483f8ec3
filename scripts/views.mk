# =============================================================================
# views.mk  Blois-MRE hand-off views and their comparisons
# =============================================================================

VIEWS           := $(BUILD)/views
VIEWS_RELEASE   ?= views/1.2
VIEWS_BROKEN    := $(BUILD)/views_broken
VIEWS_COMMITTED := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
VIEWS_DATABASE  := $(BUILD)/7_eco.odb $(BUILD)/7_eco.gds

VIEWS_TOLERANCE_PS ?= 2.0
MODELS_TOLERANCE_PS ?= 10.0

.PHONY: views views_commit views_compare views_compare_fails
.PHONY: abstract_compare abstract_compare_fails models_compare models_compare_fails

views: $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_shift.sdc

# ------------------------------------------------------------------- views ---

# The stamp hashes the database but needs it only when it is missing. A
# database that is present is never rebuilt from here, so the views can be
# written from a linked copy without the stages behind it.
$(eval $(call stamp,views,$(LIB_SCRIPTS) $(FLOW)/handoff.tcl $(SDC) $(VIEWS_DATABASE),,final))
$(STAMPS)/views.sha: | $(filter-out $(wildcard $(VIEWS_DATABASE)),$(VIEWS_DATABASE)) $(BUILD)/lib/.done

# One session a corner, so that each view holds its own corner's delays. The
# SS session also writes the abstract, the netlists, the GDS and the
# functional SDC.
$(VIEWS)/$(DESIGN)_ss.lib: $(STAMPS)/views.sha
	@mkdir -p $(LOGS)
	VIEW_CORNER=slow $(TIMED) $(OPENROAD_RUN) -log $(LOGS)/7_views_ss.log $(FLOW)/handoff.tcl

$(VIEWS)/$(DESIGN)_ff.lib: $(STAMPS)/views.sha
	@mkdir -p $(LOGS)
	VIEW_CORNER=fast $(TIMED) $(OPENROAD_RUN) -log $(LOGS)/7_views_ff.log $(FLOW)/handoff.tcl

# The shift mode gets its own session, on the slow corner's extraction
$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_ss.lib
	VIEW_CORNER=slow VIEW_MODE=shift $(TIMED) $(OPENROAD_RUN) -log $(LOGS)/7_views_shift.log $(FLOW)/handoff.tcl

# The abstract and the timing models are committed under views/, and the
# sign-off holds them equal to the ones just built
views_commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/

# ------------------------------------------------- models against netlist ---

# Every port of each model against the netlist and SPEF of the views at the
# model's own corner
COMPARE_VIEWS = VIEW_DIR=$(VIEWS) COMPARE_WORK=$(VIEWS)/compare COMPARE_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
    sta -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl

views_compare: views
	@mkdir -p $(LOGS)
	@status=0; \
	for suffix in ss ff; do \
	    corner=$$(case $$suffix in ss) echo slow;; ff) echo fast;; esac); \
	    COMPARE_CORNER=$$corner COMPARE_MODEL=$(VIEWS)/$(DESIGN)_$$suffix.lib $(COMPARE_VIEWS) \
	        > $(LOGS)/views_compare_$$suffix.log 2>&1 || status=1; \
	    sed -n '/^Largest differences/,$$p' $(LOGS)/views_compare_$$suffix.log; \
	    grep -q "^PASS compare_views" $(LOGS)/views_compare_$$suffix.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS views_compare both models"; \
	else echo "FAIL views_compare see $(LOGS)/views_compare_*.log"; exit 1; fi

# A copy of the FF model with the rising clock-to-output of pix_out_valid
# 5 ps late must fail on that arc alone
views_compare_fails: views
	@mkdir -p $(LOGS) $(VIEWS_BROKEN)
	@$(PYTHON) scripts/compare_models.py --shift pix_out_valid rising_edge cell_rise 5.0 \
	    $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS_BROKEN)/$(DESIGN)_ff.lib
	@COMPARE_CORNER=fast COMPARE_MODEL=$(VIEWS_BROKEN)/$(DESIGN)_ff.lib $(COMPARE_VIEWS) \
	    > $(LOGS)/views_compare_broken.log 2>&1; \
	status=$$?; sed -n '/^Largest differences/,$$p' $(LOGS)/views_compare_broken.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL compare_views .* 1 of " $(LOGS)/views_compare_broken.log \
	    && grep -qE "^\S+ +pix_out_valid +clk +clock-to-output +rise .* FAIL$$" $(LOGS)/views_compare_broken.log; then \
	    echo "PASS views_compare_fails the moved arc fails"; \
	else \
	    echo "FAIL views_compare_fails the moved arc passed or the check did not run"; exit 1; \
	fi

# ------------------------------------------------ views against release 1.2 ---

abstract_compare: views
	@$(PYTHON) scripts/compare_abstract.py $(VIEWS_RELEASE)/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef

# A copy of the abstract with pix_in_valid one track north must fail on
# that pin alone
abstract_compare_fails: views
	@mkdir -p $(VIEWS_BROKEN)
	@$(PYTHON) scripts/compare_abstract.py --move pix_in_valid 0 0.144 \
	    $(VIEWS)/$(DESIGN).lef $(VIEWS_BROKEN)/$(DESIGN).lef
	@$(PYTHON) scripts/compare_abstract.py $(VIEWS_RELEASE)/$(DESIGN).lef $(VIEWS_BROKEN)/$(DESIGN).lef \
	    > $(VIEWS_BROKEN)/abstract_compare.log 2>&1; \
	status=$$?; cat $(VIEWS_BROKEN)/abstract_compare.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL compare_abstract 1 " $(VIEWS_BROKEN)/abstract_compare.log \
	    && grep -q "^pin pix_in_valid " $(VIEWS_BROKEN)/abstract_compare.log; then \
	    echo "PASS abstract_compare_fails the moved pin fails"; \
	else \
	    echo "FAIL abstract_compare_fails the moved pin passed or the check did not run"; exit 1; \
	fi

models_compare: views
	@status=0; \
	for suffix in ss ff; do \
	    $(PYTHON) scripts/compare_models.py --tolerance $(MODELS_TOLERANCE_PS) \
	        $(VIEWS_RELEASE)/$(DESIGN)_$$suffix.lib $(VIEWS)/$(DESIGN)_$$suffix.lib || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS models_compare both models"; \
	else echo "FAIL models_compare"; exit 1; fi

# A copy of the SS model with the setup of a rising pix_in_valid 11 ps
# larger must fail against the model it was made from on that arc alone.
# Against release 1.2's model it could not show that arc alone while the
# two releases differ elsewhere (run 14).
models_compare_fails: views
	@mkdir -p $(VIEWS_BROKEN)
	@$(PYTHON) scripts/compare_models.py --shift pix_in_valid setup_rising rise_constraint 11.0 \
	    $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS_BROKEN)/$(DESIGN)_ss.lib
	@$(PYTHON) scripts/compare_models.py --tolerance $(MODELS_TOLERANCE_PS) \
	    $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS_BROKEN)/$(DESIGN)_ss.lib \
	    > $(VIEWS_BROKEN)/models_compare.log 2>&1; \
	status=$$?; cat $(VIEWS_BROKEN)/models_compare.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL compare_models .* 1 of " $(VIEWS_BROKEN)/models_compare.log \
	    && grep -qE "^pix_in_valid +clk +setup_rising +rise_constraint .* FAIL$$" $(VIEWS_BROKEN)/models_compare.log; then \
	    echo "PASS models_compare_fails the moved arc fails"; \
	else \
	    echo "FAIL models_compare_fails the moved arc passed or the check did not run"; exit 1; \
	fi
