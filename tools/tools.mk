# ============================================================================
#  tools.mk                        Tool commands of the make flow
# ============================================================================

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATOR_TOOL   := poppy
EQUIVALENCE_TOOL := eqcheck

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= medium
export SYNTH_EFFORT

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_SETTINGS := $(SYNTH_EFFORT)

# $(call run_synthesis,LOG)
define run_synthesis
$(SYNTHESIS_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

# Clock tree options of the layout tool. The skew bound is needed, since the
# tree builder otherwise spends skew on timing, and the tree must be of
# buffers alone, because an SRAM tapped behind an inverter would be clocked
# on the other edge.
CLOCK_TREE_ARGS = -max_skew $(CLOCK_MAX_SKEW) -no_inverters
export CLOCK_TREE_ARGS

# Steps that use the layout tool's own commands, sourced by flow/setup.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call run_layout,SCRIPT,LOG,ENVIRONMENT)
define run_layout
env $(3) $(LAYOUT_TOOL) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
#  Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL)

.PHONY: tool-versions

tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version; done
