# a patch module synthesized on its own, with any cell or onto the spare kinds
PATCH_SYNTH_RUN = $(SYNTH_TOOL) tools/synth_patch.tcl
PATCH_SAT = tools/sat_solve.sh
