# ---------------------------------------------------------------------------
# views.mk  Hand-off views of every level and revision
# ---------------------------------------------------------------------------

HANDOFF_OUT ?= build/handoff

VIEW_ROOT       = $(abspath $(or $(HANDOFF_OUT),$(error views: HANDOFF_OUT is empty)))
VIEW_CORNERS    = slow fast typical
VIEW_MODES      = func shift
VIEW_PARTITIONS = bracken_slice bracken_decoder
VIEW_LEVELS     = $(VIEW_PARTITIONS) bracken_top
VIEW_SOURCES    = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc
VIEW_COMMAND    = make $(or $(MAKECMDGOALS),views) FLOW_VARIANT=$(FLOW_VARIANT) \
	REVISION_B_VARIANT=$(REVISION_B_VARIANT) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_OUT=$(HANDOFF_OUT)

view_out  = $(VIEW_ROOT)/$(1)/$(2)
view_work = $(VIEW_ROOT)/logs/$(1)/$(2)

# $(call view_sdc,REVISION,LEVEL,MODE): the constraints that sign-off reads
view_sdc = $(if $(filter revision_b/bracken_top/func,$(1)/$(2)/$(3)),$(REVISION_B_SDC),$(CURDIR)/constraints/$(2)_$(3).sdc)

# $(call view_macro_libs,LEVEL,VARIANT): the partitions' Liberty that the top's sessions read
view_macro_libs = $(if $(filter bracken_top,$(1)),$(foreach part,$(VIEW_PARTITIONS),\
	$(foreach corner,$(VIEW_CORNERS),$(call revision_results,$(part),$(2))/$(part)_$(corner).lib)))

# $(call view_prepare,REVISION,LEVEL,VARIANT): every input present, folders emptied
define view_prepare
	for file in $(addprefix $(call revision_results,$(2),$(3))/,$(VIEW_SOURCES)) \
	  $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(1),$(2),$(mode))) $(call view_macro_libs,$(2),$(3)); do \
	  test -f $$file || { echo "views: missing input $$file"; exit 1; }; \
	done
	rm -rf $(call view_out,$(1),$(2)) $(call view_work,$(1),$(2))
	mkdir -p $(call view_out,$(1),$(2)) $(call view_work,$(1),$(2))
endef

# $(call view_check,REVISION,LEVEL)
define view_check
	VIEW_OUT=$(call view_out,$(1),$(2)) VIEW_DESIGN=$(2) sta -no_init -no_splash -exit \
	  $(CURDIR)/flow/scripts/check_views.tcl > $(call view_work,$(1),$(2))/check.log 2>&1; \
	  status=$$?; cat $(call view_work,$(1),$(2))/check.log; exit $$status
endef

# ---------------------------------------------------------------------------
# One level from its routed database
# ---------------------------------------------------------------------------

# $(call view_level,REVISION,LEVEL,VARIANT)
# Each Liberty view is written in a session of its own, one corner loaded.
# The variant given after $(call orfs) overrides the one inside it, since the
# last assignment on a make command line wins. Only one RC corner exists on
# ASAP7, so the single extraction goes out under every corner's name.
define view_level
	@echo "views: $(1) $(2), variant $(3)"
	$(call view_prepare,$(1),$(2),$(3))
	cp $(call revision_results,$(2),$(3))/6_final.gds $(call view_out,$(1),$(2))/$(2).gds
	cp $(call revision_results,$(2),$(3))/6_final.v $(call view_out,$(1),$(2))/$(2).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(call revision_results,$(2),$(3))/6_final.spef $(call view_out,$(1),$(2))/$(2)_$$corner.spef || exit 1; \
	done
	$(foreach mode,$(VIEW_MODES),cp $(call view_sdc,$(1),$(2),$(mode)) $(call view_out,$(1),$(2))/$(2)_$(mode).sdc && ) true
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(2)) FLOW_VARIANT=$(3) CORNERS=$$corner \
	    VIEW_DATABASE=$(call revision_results,$(2),$(3)) VIEW_OUT=$(call view_out,$(1),$(2)) \
	    VIEW_WORK=$(call view_work,$(1),$(2)) LOG_DIR=$(call view_work,$(1),$(2)) \
	    OBJECTS_DIR=$(call view_work,$(1),$(2)) REPORTS_DIR=$(call view_work,$(1),$(2)) \
	    RESULTS_DIR=$(call view_work,$(1),$(2)) RUN_LOG_NAME_STEM=liberty_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl run > /dev/null \
	    || { tail -20 $(call view_work,$(1),$(2))/liberty_$$corner.log; exit 1; }; \
	done
	$(call view_check,$(1),$(2))
endef

# $(call view_copy,LEVEL): a partition of Revision B, whose database must be Revision A's
define view_copy
	@echo "views: revision_b $(1), the views of revision_a"
	$(call view_prepare,revision_b,$(1),$(REVISION_B_VARIANT))
	for file in $(VIEW_SOURCES); do \
	  cmp -s $(call revision_results,$(1),$(FLOW_VARIANT))/$$file $(call revision_results,$(1),$(REVISION_B_VARIANT))/$$file \
	    || { echo "views: $(1) $$file differs between variants $(FLOW_VARIANT) and $(REVISION_B_VARIANT)"; exit 1; }; \
	done
	cp -p $(call view_out,revision_a,$(1))/* $(call view_out,revision_b,$(1))/
	$(call view_check,revision_b,$(1))
endef

# $(call view_manifest,REVISION,NAME,VARIANT,COPIED LEVELS)
define view_manifest
	$(PYTHON) $(CURDIR)/flow/scripts/views_manifest.py $(VIEW_ROOT)/$(1) --revision "$(2)" \
	  --command "$(VIEW_COMMAND)" \
	  $(foreach level,$(VIEW_LEVELS),--level $(level) $(3) $(call revision_results,$(level),$(3))) \
	  $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),--sdc $(level) $(mode) $(call view_sdc,$(1),$(level),$(mode)))) \
	  $(foreach part,$(VIEW_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
	    --macro-liberty bracken_top $(call revision_results,$(part),$(3))/$(part)_$(corner).lib)) \
	  $(foreach level,$(4),--copied $(level))
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: views views-revision_a views-revision_b views-selftest

views: views-revision_a views-revision_b

views-revision_a:
	$(call view_level,revision_a,bracken_slice,$(FLOW_VARIANT))
	$(call view_level,revision_a,bracken_decoder,$(FLOW_VARIANT))
	$(call view_level,revision_a,bracken_top,$(FLOW_VARIANT))
	$(call view_manifest,revision_a,Revision A,$(FLOW_VARIANT))

# Revision B's partitions are Revision A's, so their views are copied.
views-revision_b: views-revision_a
	$(call view_copy,bracken_slice)
	$(call view_copy,bracken_decoder)
	$(call view_level,revision_b,bracken_top,$(REVISION_B_VARIANT))
	$(call view_manifest,revision_b,Revision B,$(REVISION_B_VARIANT),$(VIEW_PARTITIONS))

# The slice's slow Liberty standing in for its fast one must fail the check
VIEW_SELFTEST = $(VIEW_ROOT)/logs/selftest

views-selftest:
	rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)
	cp $(call flow_results,bracken_slice)/bracken_slice_slow.lib $(VIEW_SELFTEST)/bracken_slice_slow.lib
	cp $(call flow_results,bracken_slice)/bracken_slice_slow.lib $(VIEW_SELFTEST)/bracken_slice_fast.lib
	cp $(call flow_results,bracken_slice)/bracken_slice_typical.lib $(VIEW_SELFTEST)/bracken_slice_typical.lib
	VIEW_OUT=$(VIEW_SELFTEST) VIEW_DESIGN=bracken_slice sta -no_init -no_splash -exit \
	  $(CURDIR)/flow/scripts/check_views.tcl > $(VIEW_SELFTEST)/check.log 2>&1; \
	  test $$? -eq 1 || { echo "views-selftest: the check passed a fast view copied from slow"; exit 1; }
	grep -q "^FAIL  bracken_slice: .* out of corner order" $(VIEW_SELFTEST)/check.log \
	  || { echo "views-selftest: the check did not name the corner order"; exit 1; }
	@echo "views-selftest: the copied fast view failed the check as it should"
