# =====================================================================
# eco1_slice.condition : change condition of ECO 1
# =====================================================================
# Read by flow/eco/eco_diff.py. ECO 1 changes the slice's next state
# only while the skip unit holds a run with the draw-end code (type 2).
u_skip.run_held & u_skip.run_kind[1] & ~u_skip.run_kind[0]
