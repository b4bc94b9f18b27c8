# =============================================================================
# eqcheck.mk : command lines of the equivalence check
# =============================================================================

# $(1) top, $(2) libraries, $(3) reference file, $(4) sources. The scan
# outputs are tied low in the RTL and stitched in the netlist, so the
# reference leaves them out.
equiv_ref_cmd = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out -o $(3) $(4)

# $(1) job file, run in its own folder
equiv_cmd = $(EQUIV_TOOL) --config $(1)

# Job files of this folder
EQUIV_JOBS := tools/equivalence
