// Behavioural models of the ECP5 primitives that the yosys installation leaves without one
`timescale 1ps / 1fs

// PLL
// Every CLKI_DIV-th input edge opens a window of CLKFB_DIV x CLKOP_DIV VCO cycles,
// measured from the previous window. Within it the outputs change on a grid of eighth VCO
// periods, the resolution of the fine phase, and CLKOP rises on the window's first edge as
// the feedback through the clock tree makes it do in the device. A divider longer than a
// window may start in any window after lock. +divider_slip=S starts it S windows late,
// which on the video PLL picks the vout edge that proc_clk shares.
module EHXPLLL (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
  parameter integer CLKI_DIV = 1, CLKFB_DIV = 1;
  parameter integer CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "DISABLED", CLKOS2_ENABLE = "DISABLED",
            CLKOS3_ENABLE = "DISABLED";
  parameter integer CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0;
  parameter integer CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING", CLKOS_TRIM_POL = "RISING";
  parameter integer CLKOP_TRIM_DELAY = 0, CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB", OUTDIVIDER_MUXC = "DIVC",
            OUTDIVIDER_MUXD = "DIVD";
  parameter integer PLL_LOCK_MODE = 0, PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED", REFIN_RESET = "DISABLED", SYNC_ENABLE = "DISABLED",
            INT_LOCK_STICKY = "ENABLED", DPHASE_SOURCE = "DISABLED", PLLRST_ENA = "DISABLED",
            INTFB_WAKE = "DISABLED";

  if (FEEDBK_PATH != "CLKOP" || DPHASE_SOURCE != "DISABLED" || PLLRST_ENA != "DISABLED" ||
      OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" ||
      OUTDIVIDER_MUXD != "DIVD" || CLKOP_TRIM_DELAY != 0 || CLKOS_TRIM_DELAY != 0) begin : unsupported
    $error("EHXPLLL model: only CLKOP feedback, static phase and plain dividers are modelled");
  end

  localparam int TICKS       = 8 * CLKFB_DIV * CLKOP_DIV;
  localparam int LOCK_WINDOWS = 16;

  localparam int DIVIDE [4]  = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int PHASE [4]   = '{0,
                                 8 * (CLKOS_CPHASE - CLKOP_CPHASE) + CLKOS_FPHASE - CLKOP_FPHASE,
                                 8 * (CLKOS2_CPHASE - CLKOP_CPHASE) + CLKOS2_FPHASE - CLKOP_FPHASE,
                                 8 * (CLKOS3_CPHASE - CLKOP_CPHASE) + CLKOS3_FPHASE - CLKOP_FPHASE};
  localparam bit ENABLED [4] = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                                 CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};

  int     slip = 0;
  longint offset [4];
  logic   [3:0] clocks = '0;
  logic   locked = 1'b0;

  initial begin
    void'($value$plusargs("divider_slip=%d", slip));
    for (int k = 0; k < 4; k++)
      offset[k] = PHASE[k] + (TICKS % (8 * DIVIDE[k]) != 0 ? longint'(slip) * TICKS : 0);
  end

  function automatic logic [3:0] levels(input longint tick);
    for (int k = 0; k < 4; k++) begin
      longint period, position;
      period = 8 * DIVIDE[k];
      position = ((tick - offset[k]) % period + period) % period;
      levels[k] = ENABLED[k] && position < period / 2;
    end
  endfunction

  // Windows, counted from the first input edge
  int     edges = 0, windows = 0, served = 0;
  real    window_start = -1.0, window_length = 0.0;

  always @(posedge CLKI) begin
    if (edges % CLKI_DIV == 0) begin
      if (window_start >= 0.0) begin
        window_length = $realtime - window_start;
        windows++;
        clocks = levels(longint'(windows) * TICKS);
        if (windows >= LOCK_WINDOWS) locked = 1'b1;
      end
      window_start = $realtime;
    end
    edges++;
  end

  // Grid inside each window
  // The outputs are assigned blocking, so flops on two outputs that change together
  // both sample values from before the shared edge.
  initial forever begin
    int  window;
    real step;
    wait (windows != served);
    window = windows;
    served = window;
    step = window_length / TICKS;
    for (int j = 1; j < TICKS && windows == window; j++) begin
      logic [3:0] next;
      next = levels(longint'(window) * TICKS + j);
      if (next != clocks) begin
        #(window_start + j * step - $realtime);
        if (windows == window) clocks = next;
      end
    end
  end

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clocks;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;
endmodule

// Block RAM
// Words of every width are laid out in the INITVAL strings as yosys writes them. A 4-bit
// word leaves out bits 8 and 17, the parity bits of the 9-bit slots. Widths 1 and 2 and
// the output register are not used by the design and are refused.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
         DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
         DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
         DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
         DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18, DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG", REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC", ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000", CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL", WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA", CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter integer WID = 0;
  parameter INIT_DATA = "STATIC";
  parameter [319:0]
    INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0,
    INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0,
    INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0,
    INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0,
    INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0,
    INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  if (!(DATA_WIDTH_A inside {4, 9, 18, 36}) || !(DATA_WIDTH_B inside {4, 9, 18, 36}) || REGMODE_A != "NOREG" ||
      REGMODE_B != "NOREG" || !(RESETMODE inside {"SYNC", "ASYNC"})) begin : unsupported
    $error("DP16KD model: widths 4, 9, 18 and 36 without output register only");
  end

  // Contents, sixteen 18-bit words in each 320-bit INITVAL at a pitch of 20 bits
  localparam [20479:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  logic [17:0] memory [1024];

  initial for (int k = 0; k < 1024; k++) memory[k] = INITIAL[20 * k +: 18];

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                        DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                        DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                           ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                           ADB1, ADB0};

  // A 36-bit port takes the other port's data pins for its upper half
  wire [35:0] write_a = {data_b, data_a};
  wire [35:0] write_b = {18'd0, data_b};

  function automatic bit selected(input logic [2:0] select, input logic [39:0] decode);
    return select == {decode[16], decode[8], decode[0]};
  endfunction

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire active_a = CEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A);
  wire active_b = CEB && selected({CSB2, CSB1, CSB0}, CSDECODE_B);

  // Ports
  // A write and a read of another port on the same edge see the old word, because
  // the memory is written with nonblocking assignments.
  logic [35:0] read_a = '0, read_b = '0;

  task automatic access(input int width, input logic [13:0] address, input logic [35:0] data,
                        input bit write, input string mode, output bit update, output logic [35:0] read);
    logic [35:0] old, merged;
    logic [9:0]  word;
    logic [3:0]  lanes;
    int          slot, size;

    // Widths 4 and 9 use one slot of the word, 18 and 36 have byte lanes
    slot = width == 4 ? 9 * address[3] + 4 * address[2] : 9 * address[3];
    size = width == 4 ? 4 : 9;
    word = width == 36 ? {address[13:5], 1'b0} : address[13:4];
    old = width == 36 ? {memory[word | 10'd1], memory[word]} : {18'd0, memory[word]};
    merged = old;
    if (width <= 9) begin
      for (int k = 0; k < size; k++) if (write) merged[slot + k] = data[k];
    end else begin
      lanes = width == 36 ? address[3:0] : {2'b00, address[1:0]};
      for (int lane = 0; lane < 4; lane++)
        if (write && lanes[lane]) merged[9 * lane +: 9] = data[9 * lane +: 9];
    end

    if (write) begin
      memory[word] <= merged[17:0];
      if (width == 36) memory[word | 10'd1] <= merged[35:18];
    end

    update = !write || mode != "NORMAL";
    read = write && mode == "WRITETHROUGH" ? merged : old;
    if (width <= 9) read = 36'((read >> slot) & ~(~36'd0 << size));
  endtask

  bit          update_a, update_b;
  logic [35:0] next_a, next_b;

  if (RESETMODE == "ASYNC") begin : asynchronous
    always @(posedge clock_a or posedge RSTA)
      if (RSTA) read_a <= '0;
      else if (active_a) begin
        access(DATA_WIDTH_A, address_a, write_a, WEA, WRITEMODE_A, update_a, next_a);
        if (update_a) read_a <= next_a;
      end

    always @(posedge clock_b or posedge RSTB)
      if (RSTB) read_b <= '0;
      else if (active_b) begin
        access(DATA_WIDTH_B, address_b, write_b, WEB, WRITEMODE_B, update_b, next_b);
        if (update_b) read_b <= next_b;
      end
  end else begin : synchronous
    // The reset is not gated by the clock enable, and blocks a write on its port
    always @(posedge clock_a)
      if (RSTA) read_a <= '0;
      else if (active_a) begin
        access(DATA_WIDTH_A, address_a, write_a, WEA, WRITEMODE_A, update_a, next_a);
        if (update_a) read_a <= next_a;
      end

    always @(posedge clock_b)
      if (RSTB) read_b <= '0;
      else if (active_b) begin
        access(DATA_WIDTH_B, address_b, write_b, WEB, WRITEMODE_B, update_b, next_b);
        if (update_b) read_b <= next_b;
      end
  end

  wire [35:0] out_a = DATA_WIDTH_B == 36 ? read_b : read_a;
  wire [35:0] out_b = DATA_WIDTH_B == 36 ? {18'd0, read_b[35:18]} : read_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
          DOA2, DOA1, DOA0} = out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
          DOB2, DOB1, DOB0} = out_b[17:0];
endmodule

// Multiplier
// Only the combinational form that yosys maps a product to is modelled.
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5,
         SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5,
         SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
         SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
         SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
         ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
         ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
         ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
         P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE", REG_INPUTA_CE = "CE0", REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE", REG_INPUTB_CE = "CE0", REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE", REG_INPUTC_CE = "CE0", REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE", REG_PIPELINE_CE = "CE0", REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE", REG_OUTPUT_CE = "CE0", REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED", CLK1_DIV = "ENABLED", CLK2_DIV = "ENABLED", CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE", GSR = "ENABLED", CAS_MATCH_REG = "FALSE", SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED", RESETMODE = "SYNC";

  if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
      REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED") begin : unsupported
    $error("MULT18X18D model: registers and bypass are not modelled");
  end

  wire [17:0] pin_a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] pin_b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] pin_c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] shift_a = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
                         SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] shift_b = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
                         SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  wire [17:0] operand_a = SOURCEA ? shift_a : pin_a;
  wire [17:0] operand_b = SOURCEB ? shift_b : pin_b;

  wire signed [18:0] wide_a = {SIGNEDA & operand_a[17], operand_a};
  wire signed [18:0] wide_b = {SIGNEDB & operand_b[17], operand_b};
  wire signed [37:0] product = wide_a * wide_b;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
          P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
          ROA2, ROA1, ROA0} = operand_a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
          ROB2, ROB1, ROB0} = operand_b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
          ROC2, ROC1, ROC0} = pin_c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0} = operand_a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0} = operand_b;
endmodule

// Output DDR register
// D0 leaves in the high half of SCLK and D1 in the low half, both taken at the rising edge.
module ODDRX1F (
  input  SCLK, RST, D0, D1,
  output Q
);
  parameter GSR = "ENABLED";

  logic first = 1'b0, second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= 2'b00;
    else     {first, second} <= {D0, D1};

  assign Q = SCLK ? first : second;
endmodule

// Global clock buffer
module DCCA (
  input  CLKI, CE,
  output CLKO
);
  assign CLKO = CE & CLKI;
endmodule

// Input delay line
// The delay is left out. The capture window at the video and reference pins comes from
// the interface budget, and a run without board delays cannot judge it.
module DELAYG (
  input  A,
  output Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter integer DEL_VALUE = 0;

  assign Z = A;
endmodule

// Pad
// This one replaces the installation's model, whose test of T against z Verilator
// 5.046 takes for a tristate port and refuses. An open T still enables the driver.
module TRELLIS_IO (
  inout B,
  input I, T,
  output O
);
  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "BIDIR") begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unknown
    $error("TRELLIS_IO model: DIR must be INPUT, OUTPUT or BIDIR");
  end
endmodule
