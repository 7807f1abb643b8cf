// Pauridia-SPC testbench definitions

`ifndef SPC_LANES
`define SPC_LANES 2
`endif

package spc_tb_pkg;

  localparam int LANES = `SPC_LANES;
  localparam int SLOTS = 4 * LANES;
  localparam logic [31:0] ALL_LANES = 32'((1 << LANES) - 1);
  localparam int LATENCY = 1036;
  localparam int RING = 256;
  localparam int BLOCK = 16;
  localparam int AMPLITUDE = 30000;

  // Vector cases of the three-lane derivative sit in folders of their own
  localparam string CASE_SUFFIX = (LANES == 3) ? "_lanes3" : "";

  // Register map
  localparam int A_ID = 12'h000;
  localparam int A_CTRL = 12'h004;
  localparam int A_STATUS = 12'h008;
  localparam int A_RLS_CFG = 12'h00C;
  localparam int A_RLS_ENERGY = 12'h010;
  localparam int A_RLS_P0 = 12'h014;
  localparam int A_UPDATE_COUNT = 12'h018;
  localparam int A_COMMIT = 12'h01C;
  localparam int A_CAPT_CTRL = 12'h020;
  localparam int A_CAND_COUNT = 12'h024;
  localparam int A_CAND_HIGH = 12'h028;
  localparam int A_SRC_FREQ = 12'h040;
  localparam int A_SRC_ORDER = 12'h060;
  localparam int A_L1_CENTER = 12'h070;
  localparam int A_L1_HALF_BW = 12'h078;
  localparam int A_L5_CENTER = 12'h080;
  localparam int A_L5_HALF_BW = 12'h088;
  localparam int A_WORK_FREQ = 12'h090;
  localparam int A_SLOT = 12'h100;
  localparam int A_SLOT_FREQ = 12'h140;
  localparam int A_SINCOS = 12'h400;
  localparam int A_CAPTURE = 12'h800;
  localparam int A_CANDIDATE = 12'hC00;

  // STATUS fields
  localparam logic [31:0] ST_SLOT_ERROR = 32'h001;
  localparam logic [31:0] ST_RETUNE_DROPPED = 32'h002;
  localparam logic [31:0] ST_ALIGNED = 32'h004;
  localparam logic [31:0] ST_FILLED_L1 = 32'h008;
  localparam logic [31:0] ST_FILLED_L5 = 32'h010;
  localparam logic [31:0] ST_PASS_BUSY = 32'h020;
  localparam logic [31:0] ST_SETS_PENDING = 32'h0C0;
  localparam logic [31:0] ST_CAPT_BUSY = 32'h100;
  localparam logic [31:0] ST_CAPT_DONE = 32'h200;

  localparam logic [31:0] ID_VALUE = 32'h5350_0000 | LANES;
  localparam logic [31:0] RLS_CFG_RESET = 32'h0000_1405;
  localparam logic [31:0] RLS_ENERGY_RESET = 32'd109863;
  localparam logic [31:0] RLS_P0_RESET = 32'd65536;

  // Registers with their reset values and read masks
  localparam int NREGS = 37 + 2 * SLOTS;

  function automatic int reg_addr(int n);
    if (n < 11) return 4 * n;
    if (n < 23) return A_SRC_FREQ + 4 * (n - 11);
    if (n < 26) return A_L1_CENTER + 4 * (n - 23);
    if (n < 29) return A_L5_CENTER + 4 * (n - 26);
    if (n < 37) return A_WORK_FREQ + 4 * (n - 29);
    if (n < 37 + SLOTS) return A_SLOT + 4 * (n - 37);
    return A_SLOT_FREQ + 4 * (n - 37 - SLOTS);
  endfunction

  function automatic logic [31:0] reg_reset(int addr);
    case (addr)
      A_ID: return ID_VALUE;
      A_RLS_CFG: return RLS_CFG_RESET;
      A_RLS_ENERGY: return RLS_ENERGY_RESET;
      A_RLS_P0: return RLS_P0_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // Writable bits of the RW registers, 0 for the others
  function automatic logic [31:0] rw_mask(int addr);
    if (addr == A_CTRL) return 32'h0000_0100 | ALL_LANES;
    if (addr == A_RLS_CFG) return 32'h0000_1F1F;
    if (addr == A_RLS_ENERGY || addr == A_RLS_P0) return 32'h0001_FFFF;
    if (addr == A_CAPT_CTRL) return 32'h0000_0006;
    if (addr >= A_SRC_FREQ && addr < A_SRC_ORDER)
      return (addr & 4) ? 32'h0000_00FF : 32'hFFFF_FFFF;
    if (addr >= A_SRC_ORDER && addr < A_L1_CENTER) return 32'h8000_FFFF;
    if (addr == A_L1_CENTER || addr == A_L5_CENTER) return 32'hFFFF_FFFF;
    if (addr == A_L1_CENTER + 4 || addr == A_L5_CENTER + 4) return 32'h0000_00FF;
    if (addr == A_L1_HALF_BW || addr == A_L5_HALF_BW) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic string reg_name(int addr);
    case (addr)
      A_ID: return "ID";
      A_CTRL: return "CTRL";
      A_STATUS: return "STATUS";
      A_RLS_CFG: return "RLS_CFG";
      A_RLS_ENERGY: return "RLS_ENERGY";
      A_RLS_P0: return "RLS_P0";
      A_UPDATE_COUNT: return "UPDATE_COUNT";
      A_COMMIT: return "COMMIT";
      A_CAPT_CTRL: return "CAPT_CTRL";
      A_CAND_COUNT: return "CAND_COUNT";
      A_CAND_HIGH: return "CAND_HIGH";
      A_L1_HALF_BW: return "L1_HALF_BW";
      A_L5_HALF_BW: return "L5_HALF_BW";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // Retune frequency in NCO units
  function automatic logic [39:0] khz_to_freq(int unsigned khz);
    logic [63:0] product;
    product = 64'(khz) * 64'd31414618;
    return 40'(product >> 8);
  endfunction

  // Candidate word of the harmonic predictor
  function automatic logic [63:0] candidate_word(int source, int order, int band,
                                                 logic [39:0] freq, logic [39:0] center,
                                                 logic [31:0] half_bw);
    longint harmonic, diff, magnitude;
    logic [63:0] word;
    harmonic = longint'(order) * longint'({24'h0, freq});
    diff = harmonic - longint'({24'h0, center});
    magnitude = (diff < 0) ? -diff : diff;
    word = 64'h0;
    word[31:0] = diff[31:0];
    word[59:52] = 8'(order);
    word[61:60] = 2'(source);
    word[62] = 1'(band);
    word[63] = (magnitude < longint'({32'h0, half_bw}));
    return word;
  endfunction

  // Slot of a band: spur id of band slot n
  function automatic int band_slot_id(int band, int n);
    return 4 * (n / 2) + 2 * band + (n % 2);
  endfunction

  // Sine and cosine table word, rounded half up
  function automatic logic [31:0] sincos_word(int n, int amplitude);
    real angle;
    int s, c;
    angle = 2.0 * 3.14159265358979323846 * n / 256.0;
    s = $rtoi($floor(amplitude * $sin(angle) + 0.5));
    c = $rtoi($floor(amplitude * $cos(angle) + 0.5));
    return {s[15:0], c[15:0]};
  endfunction

endpackage
