# Port buffers, repair buffers and the scan buffers join the supplies here,
# because placement adds them after the power grid.
global_connect
