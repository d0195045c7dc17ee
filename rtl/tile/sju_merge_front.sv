// Bitonic merge, levels 1 and 2
module sju_merge_front (
  input  logic [3:0][48:0] held,
  input  logic [3:0][48:0] incoming,
  output logic [3:0][48:0] lower,
  output logic [3:0][48:0] upper
);

  logic [3:0]       level1_swap;
  logic [3:0][48:0] level1_low;
  logic [3:0][48:0] level1_high;
  logic             held0_above_incoming1;
  logic             held1_above_incoming0;
  logic             incoming3_above_held2;
  logic             incoming2_above_held3;
  logic             lower_swap02;
  logic             lower_swap13;
  logic             upper_swap02;
  logic             upper_swap13;

  // Level 1 pairs held i with incoming 3-i
  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign level1_swap[i] = held[i][16:0] > incoming[3-i][16:0];
    assign level1_low[i]  = level1_swap[i] ? incoming[3-i] : held[i];
    assign level1_high[i] = level1_swap[i] ? held[i] : incoming[3-i];
  end

  // Level 2 decisions are taken from comparisons of the input elements,
  // made beside level 1, so that the cycle holds one comparator and not
  // two. Both inputs are sorted, which leaves one unknown comparison for
  // each level 2 pair. Where two equal keys meet, either order is correct.
  assign held0_above_incoming1 = held[0][16:0] > incoming[1][16:0];
  assign held1_above_incoming0 = held[1][16:0] > incoming[0][16:0];
  assign incoming3_above_held2 = incoming[3][16:0] > held[2][16:0];
  assign incoming2_above_held3 = incoming[2][16:0] > held[3][16:0];

  assign lower_swap02 = level1_swap[2] & (level1_swap[0] | held0_above_incoming1);
  assign lower_swap13 = level1_swap[3] & (level1_swap[1] | held1_above_incoming0);
  assign upper_swap02 = !level1_swap[0] & (!level1_swap[2] | incoming3_above_held2);
  assign upper_swap13 = !level1_swap[1] & (!level1_swap[3] | incoming2_above_held3);

  // Level 2 exchanges
  assign lower[0] = lower_swap02 ? level1_low[2] : level1_low[0];
  assign lower[2] = lower_swap02 ? level1_low[0] : level1_low[2];
  assign lower[1] = lower_swap13 ? level1_low[3] : level1_low[1];
  assign lower[3] = lower_swap13 ? level1_low[1] : level1_low[3];
  assign upper[0] = upper_swap02 ? level1_high[2] : level1_high[0];
  assign upper[2] = upper_swap02 ? level1_high[0] : level1_high[2];
  assign upper[1] = upper_swap13 ? level1_high[3] : level1_high[1];
  assign upper[3] = upper_swap13 ? level1_high[1] : level1_high[3];

endmodule
