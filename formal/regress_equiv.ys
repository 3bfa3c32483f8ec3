# =============================================================================
# regress_equiv.ys  Retimed regression against its earlier form
# =============================================================================

# Copy before the retiming
read_slang --top regress_before mre_pkg.sv mre_csa_tree.sv mre_prefix_add.sv mre_product_rows.sv mre_normalize.sv mre_square_rows_before.sv mre_regress_before.sv regress_before.sv
prep -top regress_before
flatten
rename regress_before gold
design -stash gold

# Retimed copy
read_slang --top regress_retimed mre_pkg.sv mre_csa_tree.sv mre_prefix_add.sv mre_product_rows.sv mre_normalize.sv mre_square_rows.sv mre_regress.sv regress_retimed.sv
prep -top regress_retimed
flatten
rename regress_retimed gate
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
