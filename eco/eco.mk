# ============================================================================
# eco.mk : revision copies of the RTL with the functional ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# rtl/ stays revision A. Each later revision is a copy of it in
# build/REVISION/rtl with its ECO patches applied in order. A patch must
# apply without fuzz. The patches go onto a fresh copy, which replaces the
# revision's sources only once all of them have applied.
.PHONY: rev-a1 rev-b synth-front-rev-a1 synth-front-rev-b

REVISION_PATCHES_rev_a1 := eco/eco1.patch
REVISION_PATCHES_rev_b  := eco/eco1.patch eco/eco2.patch

PATCH_OPTIONS := -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch

# $(call revision,NAME)
define revision
rm -rf $(BUILD)/$(1).new
mkdir -p $(BUILD)/$(1).new
cp -r rtl $(BUILD)/$(1).new/rtl
for patch_file in $(REVISION_PATCHES_$(1)); do \
  patch $(PATCH_OPTIONS) -d $(BUILD)/$(1).new -i $(PROJECT)/$$patch_file \
    || { echo "$$patch_file does not apply to rtl/"; exit 1; }; \
done
rm -rf $(BUILD)/$(1)/rtl
mkdir -p $(BUILD)/$(1)
mv $(BUILD)/$(1).new/rtl $(BUILD)/$(1)/rtl
rm -rf $(BUILD)/$(1).new
endef

rev-a1:
	$(call revision,rev_a1)

rev-b:
	$(call revision,rev_b)

# ----------------------------------------------------------------------------
# Synthesis of a revision
# ----------------------------------------------------------------------------
# The partition of a revision is synthesized by the rules above, with its
# own sources and its own build folder.
synth-front-rev-a1: rev-a1
	$(MAKE) --no-print-directory synth-front BUILD=$(BUILD)/rev_a1 \
	  FRONT_RTL='$(FRONT_UNITS:%=$(BUILD)/rev_a1/rtl/%.sv)'

synth-front-rev-b: rev-b
	$(MAKE) --no-print-directory synth-front BUILD=$(BUILD)/rev_b \
	  FRONT_RTL='$(FRONT_UNITS:%=$(BUILD)/rev_b/rtl/%.sv)'
