# ============================================================================
#  scan.mk                         Shift simulation of the scan chains
# ============================================================================

.PHONY: check-scan

# The final netlist, with the chain lengths that the stitch stage recorded
check-scan: $(B)/layout/final.odb
	SCAN_DIR=$(B)/scan scripts/scan_shift.sh --netlist $(B)/layout/final.v \
	  --record $(B)/reports/scan_chains.rpt
