// ============================================================================
// crowley_tb_pkg.sv
// Testbench reference arithmetic and packet coding
// ============================================================================

package crowley_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam int REG_ID            = 'h00;
  localparam int REG_CONTROL       = 'h01;
  localparam int REG_OUT_CFG       = 'h02;
  localparam int REG_STATUS        = 'h03;
  localparam int REG_IRQ_EN        = 'h04;
  localparam int REG_RATIO_OVR     = 'h05;
  localparam int REG_PHASE_OVR     = 'h06;
  localparam int REG_RATIO         = 'h07;
  localparam int REG_BCH_CORR      = 'h08;
  localparam int REG_BCH_UNCORR    = 'h09;
  localparam int REG_ERR_COUNT     = 'h0A;
  localparam int REG_OVERRUN_COUNT = 'h0B;
  localparam int REG_MUTE_COUNT    = 'h0C;
  localparam int REG_COEF_ADDR     = 'h0D;
  localparam int REG_COEF_DATA     = 'h0E;
  localparam int REG_FRAME_CYCLES  = 'h0F;
  localparam int REG_CS0           = 'h10;
  localparam int REG_CS1           = 'h16;
  localparam int REG_PRESENT       = 'h1C;
  localparam int REG_FRAME_POS     = 'h1D;
  localparam int REG_FRAME_FRAC    = 'h1E;

  localparam logic [31:0] ID_VALUE = 32'h4352_4F57;

  // CONTROL bits
  localparam int CTL_PKT_RESET    = 0;
  localparam int CTL_OUT_RESET    = 1;
  localparam int CTL_COEF_VALID   = 2;
  localparam int CTL_RATIO_OVR    = 3;
  localparam int CTL_MUTE_OFF     = 4;
  localparam int CTL_BIST_PATTERN = 5;

  // STATUS bits
  localparam int ST_LOCK         = 0;
  localparam int ST_RECENTRE     = 1;
  localparam int ST_OVERRUN      = 2;
  localparam int ST_MUTE_CUT     = 3;
  localparam int ST_BCH_ERR      = 4;
  localparam int ST_COEF_LOST    = 5;
  localparam int ST_COEF_IGNORED = 6;
  localparam int ST_FORMAT       = 7;
  localparam int ST_BIST_DONE    = 14;
  localparam int ST_BIST_FAIL    = 15;

  localparam logic [31:0] RATIO_ONE = 32'h1000_0000;
  localparam logic [31:0] RATIO_MIN = 32'h0555_5555;
  localparam logic [31:0] RATIO_MAX = 32'h4000_0000;
  localparam int          GUARD     = 8;

  // --------------------------------------------------------------------------
  // BCH coding
  // --------------------------------------------------------------------------

  function automatic logic [7:0] bch_parity(input logic [55:0] data, input int bits);
    logic [7:0] ecc;
    logic       feedback;
    ecc = '0;
    for (int b = 0; b < bits; b++) begin
      feedback = ecc[0] ^ data[b];
      ecc = (ecc >> 1) ^ (feedback ? 8'h83 : 8'h00);
    end
    return ecc;
  endfunction

  function automatic logic [31:0] header_block(input logic [7:0] hb0, input logic [7:0] hb1,
                                               input logic [7:0] hb2);
    logic [23:0] data;
    data = {hb2, hb1, hb0};
    return {bch_parity({32'h0, data}, 24), data};
  endfunction

  function automatic logic [63:0] subpacket_block(input logic [55:0] data);
    return {bch_parity(data, 56), data};
  endfunction

  // Syndrome of a received block, data in the low bits and parity above them
  function automatic logic [7:0] header_syndrome(input logic [31:0] block);
    return bch_parity({32'h0, block[23:0]}, 24) ^ block[31:24];
  endfunction

  function automatic logic [7:0] subpacket_syndrome(input logic [63:0] block);
    return bch_parity(block[55:0], 56) ^ block[63:56];
  endfunction

  // Class of a two-bit error: 1 when the decoder must call it uncorrectable
  function automatic bit double_detected(input int bits, input int first, input int second);
    logic [63:0] error;
    logic [7:0]  syndrome;
    logic [7:0]  single;
    error = '0;
    error[first] = 1'b1;
    error[second] = 1'b1;
    if (bits == 32)
      syndrome = header_syndrome(error[31:0]);
    else
      syndrome = subpacket_syndrome(error);
    if (syndrome == 8'h00)
      return 1'b0;
    for (int position = 0; position < bits; position++) begin
      logic [63:0] one;
      one = '0;
      one[position] = 1'b1;
      single = (bits == 32) ? header_syndrome(one[31:0]) : subpacket_syndrome(one);
      if (single == syndrome)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Prototype and history
  // --------------------------------------------------------------------------

  logic signed [17:0] proto [0:2047];
  logic [31:0]        history [0:31][0:65535];

  function automatic logic signed [18:0] proto_difference(input int index);
    if (index >= 2047)
      return 19'sd0;
    return 19'(proto[index + 1]) - 19'(proto[index]);
  endfunction

  // --------------------------------------------------------------------------
  // Frame arithmetic
  // --------------------------------------------------------------------------

  function automatic int frame_taps(input logic [31:0] ratio);
    if (ratio <= RATIO_ONE)
      return 128;
    return int'((64'(ratio) + 64'd2097151) >> 21);
  endfunction

  function automatic logic [31:0] frame_step(input logic [31:0] ratio);
    if (ratio <= RATIO_ONE)
      return 32'd262144;
    return 32'((64'd1 << 46) / 64'(ratio));
  endfunction

  function automatic logic [16:0] frame_gain(input logic [31:0] ratio);
    if (ratio <= RATIO_ONE)
      return 17'd65536;
    return 17'(frame_step(ratio) >> 2);
  endfunction

  // Interpolated coefficient at prototype position (index, fraction)
  function automatic logic signed [17:0] coef_at(input int index, input int fraction);
    longint base;
    longint delta;
    int     word;
    if (index <= 2047) begin
      base  = longint'(proto[index]);
      delta = longint'(proto_difference(index));
      return 18'((base * 256 + delta * longint'(fraction)) >>> 8);
    end
    if (index <= 4094) begin
      word  = 4094 - index;
      base  = longint'(proto[word]);
      delta = longint'(proto_difference(word));
      return 18'((base * 256 + delta * longint'(256 - fraction)) >>> 8);
    end
    if (index == 4095)
      return 18'((longint'(proto[0]) * longint'(256 - fraction)) >>> 8);
    return 18'sd0;
  endfunction

  // Broadcast coefficient of tap k for a ratio and 13-bit phase
  function automatic logic signed [17:0] coef_tap(input logic [31:0] ratio, input int phase,
                                                  input int tap, output int index,
                                                  output int fraction);
    longint step;
    longint position;
    longint gain;
    longint coef;
    step     = longint'(frame_step(ratio));
    gain     = longint'(frame_gain(ratio));
    position = ((longint'(phase) * step) >> 13) + longint'(tap) * step;
    index    = int'(position >> 13);
    fraction = int'((position >> 5) & 255);
    coef     = longint'(coef_at(index, fraction));
    if (gain != 65536)
      coef = (coef * gain) >>> 16;
    return 18'(coef);
  endfunction

  function automatic logic signed [23:0] saturate(input longint value);
    if (value > 64'sd8388607)
      return 24'sh7F_FFFF;
    if (value < -64'sd8388608)
      return 24'sh80_0000;
    return 24'(value);
  endfunction

  // Lane result from an accumulator (48-bit wrapping)
  function automatic logic signed [23:0] lane_round(input logic [47:0] acc);
    longint wide;
    wide = longint'($signed(acc));
    return saturate((wide + 64'sd65536) >>> 17);
  endfunction

  // Output sample of one channel for ratio, position integer n0 and fraction
  function automatic logic signed [23:0] frame_output(input int channel, input logic [31:0] ratio,
                                                      input logic [15:0] newest,
                                                      input logic [27:0] fraction);
    int          taps;
    int          phase;
    int          index;
    int          frac8;
    logic [47:0] acc;
    logic signed [17:0] coef;
    logic signed [23:0] sample;
    logic [15:0] address;
    taps  = frame_taps(ratio);
    phase = int'(fraction[27:15]);
    acc   = '0;
    for (int k = 0; k < taps; k++) begin
      coef    = coef_tap(ratio, phase, k, index, frac8);
      address = newest - 16'(k);
      sample  = $signed(history[channel][address][23:0]);
      acc     = acc + 48'(longint'(sample) * longint'(coef));
    end
    return lane_round(acc);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus values
  // --------------------------------------------------------------------------

  // Deterministic sample for a channel and a stream frame number
  function automatic logic [23:0] stimulus_sample(input int seed, input int channel, input int frame);
    logic [31:0] mix;
    mix = 32'(seed) * 32'h9E37_79B9 ^ 32'(channel) * 32'h85EB_CA6B ^ 32'(frame) * 32'hC2B2_AE35;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    mix = mix * 32'h297A_2D39;
    mix = mix ^ (mix >> 15);
    return mix[23:0];
  endfunction

  // March pattern word for BIST_PATTERN = 1
  function automatic logic [63:0] march_word(input int address);
    logic [15:0] x;
    x = 16'(address * 32'h9E37);
    return {x, ~x, x[7:0], x[15:8], x ^ 16'h5A5A};
  endfunction

endpackage
