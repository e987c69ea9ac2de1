// top: tb_thread_stream
// sim: verilator
// plusargs: +verilator+quiet +case=repeat
rtl/gte_pkg.sv
rtl/engine/thread_address.sv
rtl/engine/thread_former.sv
rtl/engine/thread_queue.sv
rtl/engine/thread_sequencer.sv
rtl/engine/pattern_thread.sv
tb/unit/tb_thread_model.sv
tb/unit/tb_thread_stream.sv
