// Needlefish-NA shared types
package nf_pkg;

  localparam int PORTS = 16;
  localparam int BANKS = 4;
  localparam int CORES = 8;
  localparam int ENTRIES = 512;

  // routing descriptor, bit 35 down to bit 0
  typedef struct packed {
    logic       last;
    logic [8:0] next;
    logic [7:0] weight;
    logic [5:0] length;
    logic [8:0] base;
    logic [2:0] core;
  } descriptor_t;

  // counter-word operation; mask bit 0 clears the even counter, bit 1 the odd
  typedef struct packed {
    logic        half;
    logic [7:0]  word;
    logic [15:0] increment;
    logic [1:0]  mask;
  } operation_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);
  localparam int OPERATION_BITS = $bits(operation_t);

endpackage
