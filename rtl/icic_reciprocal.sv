// Reciprocal of an unsigned pivot as a 16-bit mantissa and a signed exponent, from a seed-and-slope table.
module icic_reciprocal
  import icic_pkg::*;
#(
  parameter int D_W = 26,                       // pivot width, at most 32
  parameter int D_FRAC = 18                     // pivot fraction bits, at most 31
) (
  input  logic                   clk,
  input  logic [D_W-1:0]         d,             // 0 stands for any pivot <= 0
  output logic signed [RE_W-1:0] exponent,      // one cycle after d
  output logic [RM_W-1:0]        mantissa       // four cycles after d
);

  // TABLE FORMAT
  localparam int INDEX_W = 8;
  localparam int ROUND_BITS = 2;                // guard bits below the mantissa LSB
  localparam int FRACTION_W = 19;
  localparam int LOW_W = FRACTION_W - INDEX_W;
  localparam int SEED_W = RM_W + ROUND_BITS;
  localparam int SLOPE_W = 10;
  localparam int ENTRIES = 1 << INDEX_W;

  typedef logic [SEED_W+SLOPE_W-1:0] table_t [ENTRIES];

  // Seed and slope of segment i, in units of 2^-(RM_W + ROUND_BITS): the chord of 1/m from 1 + i/256 to
  // 1 + (i + 1)/256, lowered by a quarter of its bulge over the curve at the midpoint.
  function automatic table_t build_table();
    table_t entries;
    int scale;
    int start;
    int finish;
    int middle;
    int bulge;
    scale = 1 << SEED_W;
    for (int i = 0; i < ENTRIES; i++) begin
      start = (2 * scale * ENTRIES / (ENTRIES + i) + 1) / 2;
      finish = (2 * scale * ENTRIES / (ENTRIES + i + 1) + 1) / 2;
      middle = (4 * scale * ENTRIES / (2 * ENTRIES + 2 * i + 1) + 1) / 2;
      bulge = start + finish - 2 * middle;
      entries[i] = {SEED_W'(start - ((bulge + 2) >>> 2)), SLOPE_W'(start - finish)};
    end
    return entries;
  endfunction

  localparam table_t RECIP_TABLE = build_table();

  // PIPELINE REGISTERS
  logic [D_W-1:0] d_q;
  logic [FRACTION_W-1:0] fraction_q;
  logic [INDEX_W-1:0] index_q;
  logic [SLOPE_W-1:0] slope_q;
  logic [LOW_W-1:0] low_q;
  logic [SEED_W-1:0] seed_q;
  logic [SLOPE_W+LOW_W-1:0] drop_q;             // slope times the low bits, plus half an LSB

  // NORMALIZE
  logic [31:0] normal;
  logic [4:0] lead_zeros;

  always_comb begin
    normal = 32'(d_q) << (32 - D_W);
    for (int level = 4; level >= 0; level--) begin
      lead_zeros[level] = (normal & (32'hFFFF_FFFF << (32 - (1 << level)))) == '0;
      if (lead_zeros[level]) begin
        normal = normal << (1 << level);
      end
    end
  end

  // A zero pivot normalizes to a zero fraction with the count of a pivot of one LSB.
  logic [5:0] lead;

  always_comb begin
    lead = 6'(D_W - 1) - 6'(lead_zeros);
    if (d_q == '0) begin
      lead = '0;
    end
    exponent = RE_W'(D_FRAC) - RE_W'(lead);
  end

  // INTERPOLATE
  // The seed is read a stage after the slope, from the held index, since it is needed only at the last step.
  logic [SLOPE_W-1:0] slope;
  logic [SEED_W-1:0] seed;

  always_comb begin
    slope = RECIP_TABLE[fraction_q[FRACTION_W-1 -: INDEX_W]][SLOPE_W-1:0];
    seed = RECIP_TABLE[index_q][SEED_W+SLOPE_W-1:SLOPE_W];
  end

  // The mantissa (seed - floor(p / 2^11) + 2) >> 2 is one sum, (seed * 2^11 + 2^12 + 2^11 - 1 - p) >> 13.
  logic [SEED_W+LOW_W:0] total;
  logic [SEED_W-ROUND_BITS:0] rounded;

  always_comb begin
    total = ({1'b0, seed_q} << LOW_W) + (SEED_W+LOW_W+1)'((1 << (LOW_W + 1)) + (1 << LOW_W) - 1)
            - (SEED_W+LOW_W+1)'(drop_q);
    rounded = total[SEED_W+LOW_W:LOW_W+ROUND_BITS];
    if (rounded[SEED_W-ROUND_BITS]) begin
      mantissa = '1;
    end else if (!rounded[RM_W-1]) begin
      mantissa = RM_W'(1) << (RM_W - 1);
    end else begin
      mantissa = rounded[RM_W-1:0];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    d_q <= d;
    fraction_q <= normal[30 -: FRACTION_W];
    index_q <= fraction_q[FRACTION_W-1 -: INDEX_W];
    slope_q <= slope;
    low_q <= fraction_q[LOW_W-1:0];
    seed_q <= seed;
    drop_q <= slope_q * low_q + (SLOPE_W+LOW_W)'(1 << (LOW_W - 1));
  end

endmodule
