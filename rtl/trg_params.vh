// ============================================================================
// trg_params.vh: build-time sizing of the trigger subsystem
// ============================================================================

`ifndef TRG_PARAMS_VH
`define TRG_PARAMS_VH

// counter-timer pairs per engine, 4 to 14
`define TRG_NUM_PAIRS 10

`endif
