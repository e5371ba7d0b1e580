# Timing ends that the quantum clamp changes, read by scripts/eco_ends.py (make eco-ends): the D pins of the quantum
# flops of every class, and the enables of each class's clock gate
u_drr\.g_class\[\d+\]\.quantum\[\d+\]\S*/D$
u_drr\.g_class\[\d+\]\.u_gate\.u_icg/ENA$
