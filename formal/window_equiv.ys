# =============================================================================
# window_equiv.ys  Window with its last-beat copies against release 1.2
# =============================================================================

# Release copy
read_slang --top mre_window_v1_2 clock_pass.sv mre_window_v1_2.sv
prep -top mre_window_v1_2
flatten
rename mre_window_v1_2 gold
design -stash gold

# Current copy
read_slang --top mre_window clock_pass.sv mre_window.sv
prep -top mre_window
flatten
rename mre_window gate
design -stash gate

# Signals of equal name are paired, the registers among them start equal
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync

# Identical logic first, then each pair alone, then induction over all pairs
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
