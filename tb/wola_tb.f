// -----------------------------------------------------------------------------
// wola_tb.f
// Testbench sources for the simulator
// -----------------------------------------------------------------------------

tb/wola_tb.sv
