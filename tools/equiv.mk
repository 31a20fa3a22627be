# ============================================================================
# equiv.mk : equivalence of a netlist against its RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
EQUIVALENCE_JOB     := $(PROJECT)/tools/equiv.yaml
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S  := 1800
EQUIV_GOLDEN_X      ?= free

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(strip $(1)),'$(item)'))]
yaml_map  = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# $(call equivalence,TOP,DIR) proves EQUIV_NETLIST equal to EQUIV_RTL, with
# the EQUIV_* variables of the calling rule. DIR receives the reference, the
# job, the report and exit_code, and the rule ends with the checker's own
# exit code, which is 0 for a proof only.
#
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of DIR with its inputs in inputs/.
# Several clocks turn control_rule off, because the rule cannot follow their
# crossings.
define equivalence
rm -rf $(2)/inputs $(2)/exit_code
mkdir -p $(2)/inputs
$(SYNTHESIS_EXE) ref --top $(1) --threads $(EQUIVALENCE_THREADS) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOX)) \
  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
  --findings $(2)/inputs/$(1).findings -o $(2)/inputs/$(1).ref.v $(EQUIV_RTL) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 $(PROJECT)/tools/drop_ports.py $(EQUIV_NETLIST) $(2)/inputs/$(1).v $(EQUIV_REMOVE_PORTS)
sed -e "s|@TOP@|$(1)|g" \
    -e "s|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|" \
    -e "s|@HINTS@|['$$(realpath $(EQUIV_STAGES))']|" \
    -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" \
    -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS)),off,on)|" \
    -e "s|@RESETS@|$(call yaml_map,$(EQUIV_RESETS))|" \
    -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" \
    -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
    -e "s|@CONSTANTS@|$(call yaml_map,$(EQUIV_CONSTANTS))|" \
    -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
    -e "s|@WALL_S@|$(EQUIVALENCE_WALL_S)|" \
    $(EQUIVALENCE_JOB) > $(2)/job.yaml
cd $$(realpath $(2)) && { $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
grep -h 'Verdict' $(2)/run.log || tail -20 $(2)/run.log
exit $$(cat $(2)/exit_code)
endef
