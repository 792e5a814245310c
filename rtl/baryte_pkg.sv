// =============================================================================
// baryte_pkg.sv : shared sizes and field widths
// =============================================================================
package baryte_pkg;

  // Survivors per channel, 4 to 8: 4 for Baryte-TRK, 8 for Baryte-TRK8. A
  // part other than the default is chosen at the top of its build with the
  // macro BARYTE_SURVIVORS (design description, synthesis, simulation).
`ifdef BARYTE_SURVIVORS
  localparam int SURVIVORS     = `BARYTE_SURVIVORS;
`else
  localparam int SURVIVORS     = 4;
`endif

  // Memory sizes and the ID's base-layer field of the part, chosen beside
  // SURVIVORS: BARYTE_CTX_WORDS (512 or 256), BARYTE_TB_BITS (32 or 16) and
  // BARYTE_BASE_LAYERS. Baryte-TRK-C takes 256, 16 and 5.
`ifdef BARYTE_CTX_WORDS
  localparam int CTX_WORDS     = `BARYTE_CTX_WORDS;
`else
  localparam int CTX_WORDS     = 512;
`endif
`ifdef BARYTE_TB_BITS
  localparam int TB_BITS       = `BARYTE_TB_BITS;
`else
  localparam int TB_BITS       = 32;
`endif
`ifdef BARYTE_BASE_LAYERS
  localparam int BASE_LAYERS   = `BARYTE_BASE_LAYERS;
`else
  localparam int BASE_LAYERS   = 4;
`endif

  // Channel and window sizes
  localparam int CHANNELS      = 32;
  localparam int CHANNEL_BITS  = 5;
  localparam int EPOCHS        = 20;
  localparam int EPOCH_BITS    = 5;
  localparam int SLOTS         = 10;
  localparam int SLOT_BITS     = 4;
  localparam int TRACE_DEPTH   = 32;

  // Number formats
  localparam int SAMPLE_BITS   = 16;
  localparam int TRIG_BITS     = 14;
  localparam int ANGLE_BITS    = 16;
  localparam int STATE_BITS    = 32;
  localparam int GAIN_BITS     = 16;
  localparam int METRIC_BITS   = 27;
  localparam int CLASS_BITS    = 2;
  localparam int CLASSES       = 4;

  // Memory geometry
  localparam int SRAM_ADDR_BITS = 9;
  localparam int WIN_DATA_BITS  = 64;
  localparam int CTX_DATA_BITS  = 32;

endpackage
