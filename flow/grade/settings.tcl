# Release 1.3 settings, the 1.2 GHz speed grade, read after the flow's and
# release 1.2's

# Power recovery after routing leaves the port paths alone. Returning them to
# RVT took release 1.2's feature-bus input from +19.7 to +6.0 ps at
# 888.8 ps, and sign-off's extraction reads port wires some 10 ps slower than
# the flow's.
set vt_swap_keep_ports {gth_* sct_* vox_* irq_* fbus_n_* fbus_s_*}
