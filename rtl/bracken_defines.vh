// ---------------------------------------------------------------------------
// bracken_defines.vh  Build parameters shared across levels
// ---------------------------------------------------------------------------

`define BRACKEN_EVAL_LANES   4
`define BRACKEN_SLICE_CHAINS 8
`define BRACKEN_DEC_CHAINS   12
