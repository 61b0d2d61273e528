# the stock flow joins new cells to the supplies only at the final report, so the port,
# repair and scan buffers that placement added are joined here
global_connect
