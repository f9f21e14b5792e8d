// Back-end shared constants

package dac_pkg;

  // Sizing
  parameter int NUM_ACC = 32;
  localparam int NUM_PAIRS = 64;
  localparam int NUM_PHASES = 4;

  // Samples and words
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_SAMPLES = 8;
  localparam int WORD_BITS = 96;
  localparam logic [11:0] MID_SCALE = 12'd2048;
  localparam logic [95:0] IDLE_WORD = {8{MID_SCALE}};

  // Trim codes
  localparam int CODE_BITS = 6;
  localparam logic [5:0] CODE_MID = 6'd32;
  localparam logic [5:0] CODE_MAX = 6'd63;
  localparam int TRIM_BITS = 384;
  localparam int HOLD_DOWN_SUM = 64 * 33;
  localparam int HOLD_UP_SUM = 64 * 31;

  // Command word fields
  localparam int CMD_OP_MSB = 31;
  localparam int CMD_OP_LSB = 28;
  localparam int CMD_REG_MSB = 27;
  localparam int CMD_REG_LSB = 24;
  localparam int CMD_PAIR_MSB = 21;
  localparam int CMD_PAIR_LSB = 16;
  localparam int CMD_DATA_MSB = 15;
  localparam int CMD_DATA_LSB = 0;
  localparam int CMD_STEP_UP = 0;

  // Command operations
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_STEP = 4'd3;
  localparam logic [3:0] OP_UPDATE_END = 4'd5;

  // Partition registers
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_WINDOW = 4'd1;
  localparam logic [3:0] REG_GUARD = 4'd2;
  localparam logic [3:0] REG_OFFSET_J = 4'd3;
  localparam logic [3:0] REG_GAIN = 4'd4;
  localparam logic [3:0] REG_OFFSET_O = 4'd5;
  localparam logic [3:0] REG_STATUS = 4'd6;
  localparam logic [3:0] REG_WINDOWS = 4'd7;
  localparam logic [3:0] REG_ABS_SUM = 4'd8;
  localparam logic [3:0] REG_TRIM = 4'd10;
  localparam logic [3:0] REG_ARM = 4'd12;
  localparam logic [3:0] REG_RESTART = 4'd13;

  // CTRL bits
  localparam int CTRL_LEARN = 0;
  localparam int CTRL_LOOP = 1;
  localparam int CTRL_DITHER = 2;

  // WINDOW and GUARD limits and reset values
  localparam logic [10:0] WIN_LEN_MIN = 11'd256;
  localparam logic [10:0] WIN_LEN_MAX = 11'd1024;
  localparam logic [10:0] WIN_LEN_RESET = 11'd256;
  localparam logic [7:0] GUARD_RESET = 8'd16;

  // TRIM register data fields
  localparam int TRIM_PAIR_MSB = 13;
  localparam int TRIM_PAIR_LSB = 8;
  localparam int TRIM_CODE_MSB = 5;
  localparam int TRIM_CODE_LSB = 0;

  // STATUS bits
  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_WR_WAITING = 1;
  localparam int STATUS_RD_WAITING = 2;
  localparam int STATUS_WR_ALIGN_ERROR = 3;
  localparam int STATUS_RD_ALIGN_ERROR = 4;
  localparam int STATUS_MARK_ERROR = 5;

  // Response word fields
  localparam int RSP_BITS = 40;
  localparam int RSP_ANSWER = 39;
  localparam int RSP_LAST = 38;
  localparam int RSP_PHASE_MSB = 37;
  localparam int RSP_PHASE_LSB = 36;
  localparam int RSP_PAIR_MSB = 35;
  localparam int RSP_PAIR_LSB = 30;
  localparam int RSP_SWEEP_END = 29;
  localparam int RSP_WINDOW_MSB = 28;
  localparam int RSP_WINDOW_LSB = 24;
  localparam int RSP_VALUE_MSB = 23;
  localparam int RSP_VALUE_LSB = 0;
  localparam int RSP_REG_MSB = 19;
  localparam int RSP_REG_LSB = 16;
  localparam int RSP_DATA_MSB = 15;
  localparam int RSP_DATA_LSB = 0;

  // Packet word fields
  localparam int PKT_OP_MSB = 31;
  localparam int PKT_OP_LSB = 30;
  localparam int PKT_CHANNEL_MSB = 29;
  localparam int PKT_CHANNEL_LSB = 28;
  localparam int PKT_PARTITION = 27;
  localparam int PKT_REG_MSB = 23;
  localparam int PKT_REG_LSB = 20;
  localparam int PKT_DATA_MSB = 15;
  localparam int PKT_DATA_LSB = 0;
  localparam int PKT_ADDR_MSB = 7;
  localparam int PKT_ADDR_LSB = 0;

  // Packet operations
  localparam logic [1:0] PKT_NOP = 2'b00;
  localparam logic [1:0] PKT_WRITE = 2'b01;
  localparam logic [1:0] PKT_READ = 2'b10;
  localparam logic [1:0] PKT_STORE_READ = 2'b11;

  // Top registers of a channel
  localparam logic [3:0] TOP_DELAY = 4'd0;
  localparam logic [3:0] TOP_LEARN = 4'd1;
  localparam logic [3:0] TOP_THRESHOLD = 4'd2;
  localparam logic [3:0] TOP_SWEEPS = 4'd3;
  localparam logic [3:0] TOP_STATUS = 4'd4;
  localparam logic [3:0] TOP_UPDATES = 4'd5;
  localparam logic [3:0] TOP_STEPS = 4'd6;

  // Top register bits and reset values
  localparam logic [5:0] DELAY_RESET = 6'd3;
  localparam logic [5:0] DELAY_MIN = 6'd3;
  localparam logic [3:0] SWEEPS_RESET = 4'd1;
  localparam int LEARN_ENABLE = 0;
  localparam int LEARN_POLARITY = 1;
  localparam int TOP_STATUS_PARITY_ERROR = 0;
  localparam int TOP_STATUS_TAG_ERROR = 1;
  localparam int TOP_STATUS_DCLK_RESET = 2;
  localparam int TOP_STATUS_BUSY = 3;
  localparam int THRESHOLD_SHIFT = 8;

  // Status word fields
  localparam int STS_KIND_MSB = 31;
  localparam int STS_KIND_LSB = 30;
  localparam int STS_CHANNEL_MSB = 29;
  localparam int STS_CHANNEL_LSB = 28;
  localparam int STS_PARTITION = 27;
  localparam int STS_REG_MSB = 23;
  localparam int STS_REG_LSB = 20;
  localparam int STS_DATA_MSB = 15;
  localparam int STS_DATA_LSB = 0;
  localparam int STS_PART_MSB = 27;
  localparam int STS_PART_LSB = 26;
  localparam int STS_ADDR_MSB = 23;
  localparam int STS_ADDR_LSB = 16;
  localparam int STS_REASON_MSB = 27;
  localparam int STS_REASON_LSB = 24;
  localparam int STS_PAYLOAD_MSB = 23;
  localparam int STS_PAYLOAD_LSB = 0;

  // Status word kinds and reject reasons
  localparam logic [1:0] STS_ANSWER = 2'b00;
  localparam logic [1:0] STS_STORE = 2'b01;
  localparam logic [1:0] STS_REJECT = 2'b10;
  localparam logic [3:0] REJECT_DCLK_RESET = 4'd1;

  // Long-term store word fields
  localparam int STORE_SUM_MSB = 47;
  localparam int STORE_SUM_LSB = 0;
  localparam int STORE_COUNT_MSB = 63;
  localparam int STORE_COUNT_LSB = 48;

  // Convert FIFO pointers to and from Gray code
  function automatic logic [3:0] gray_from_binary(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary_from_gray(logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

endpackage
