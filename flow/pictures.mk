# ---------------------------------------------------------------------------
# pictures.mk  Routed layout pictures of every level
# ---------------------------------------------------------------------------

PICTURES_OUT    ?= $(CURDIR)/build/pictures
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The top is drawn with each partition's own database inside its outline.
picture_parts_bracken_top = bracken_slice bracken_decoder

# $(call picture,LEVEL)
picture = $(PICTURES_PYTHON) $(CURDIR)/scripts/layout_picture.py \
	$(call flow_results,$(1))/6_final.odb \
	$(foreach part,$(picture_parts_$(1)),$(call flow_results,$(part))/6_final.odb) \
	--out $(PICTURES_OUT)/$(1)_routed.png --title "$(1) routed, variant $(FLOW_VARIANT)"

.PHONY: pictures

# One level at a time, so that the target stays within two threads
pictures:
	@mkdir -p $(PICTURES_OUT)
	set -e; $(foreach level,$(FLOW_LEVELS),$(call picture,$(level));)
