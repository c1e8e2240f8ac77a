+define+LOVECH_BPU_DEEP
rtl/models/fakeram_256x64.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeregfile_128x64.v
rtl/sync_2ff.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_256x64.v
rtl/rf_128x64.v
rtl/sram_64x256.v
rtl/desc_queue.v
rtl/vector_unit.v
rtl/fetch_ctrl.v
rtl/window_store.v
rtl/interp.v
rtl/pred_store.v
rtl/matcher.v
rtl/averager.v
rtl/rv_port.v
rtl/ring_node.v
rtl/config_sync.v
rtl/lovech_bpu.v
tests/deep/tb_lovech_bpu.sv
