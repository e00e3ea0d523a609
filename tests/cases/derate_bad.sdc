# ===========================================================================
# derate_bad.sdc : slice constraints with the macros at the cell derates
# ===========================================================================
# SDC_PATH=tests/cases/derate_bad.sdc DERATE_DIR=build/checks/cases/derate_bad \
#   DERATE_CORNER=SS openroad -no_init -exit scripts/report_derate.tcl
# The report must fail on the macro late and early factors.

source constraints/xlat_slice.sdc

set_timing_derate -late  -cell_delay 1.113 $sram_cells
set_timing_derate -early -cell_delay 0.95  $sram_cells
