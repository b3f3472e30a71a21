// Supervisor address map and event sources
package supervisor_pkg;

  // domains behind a toggle pair, numbered as the DOMAIN_RESET bits
  localparam int TARGETS = 5;
  localparam logic [2:0] TARGET_TRACE  = 3'd0;
  localparam logic [2:0] TARGET_DECODE = 3'd1;
  localparam logic [2:0] TARGET_SDRAM  = 3'd2;
  localparam logic [2:0] TARGET_ETH_TX = 3'd3;
  localparam logic [2:0] TARGET_ETH_RX = 3'd4;
  localparam logic [2:0] TARGET_LOCAL  = 3'd5;
  localparam logic [2:0] TARGET_NONE   = 3'd7;

  // domains as VOTE_MISMATCH numbers them
  localparam int DOMAINS = 6;
  localparam logic [3:0] DOMAIN_TRACE  = 4'd0;
  localparam logic [3:0] DOMAIN_DECODE = 4'd1;
  localparam logic [3:0] DOMAIN_SDRAM  = 4'd2;
  localparam logic [3:0] DOMAIN_BUS    = 4'd3;
  localparam logic [3:0] DOMAIN_ETH_TX = 4'd4;
  localparam logic [3:0] DOMAIN_ETH_RX = 4'd5;

  // bus error reasons in LAST_BUS_ERROR
  localparam logic [1:0] REASON_REFUSED  = 2'd0;
  localparam logic [1:0] REASON_IN_RESET = 2'd1;
  localparam logic [1:0] REASON_TIMEOUT  = 2'd2;
  localparam logic [1:0] REASON_MISSING  = 2'd3;

  // event log kinds
  localparam logic [3:0] KIND_VOTE          = 4'd1;
  localparam logic [3:0] KIND_CORRECTED     = 4'd2;
  localparam logic [3:0] KIND_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] KIND_CLOCK_LOSS    = 4'd4;
  localparam logic [3:0] KIND_RESET         = 4'd5;
  localparam logic [3:0] KIND_BUS_ERROR     = 4'd6;

  // supervisor registers
  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_VERSION           = 8'h01;
  localparam logic [7:0] REG_SCRATCH           = 8'h02;
  localparam logic [7:0] REG_UPTIME            = 8'h03;
  localparam logic [7:0] REG_DOMAIN_RESET      = 8'h04;
  localparam logic [7:0] REG_DOMAIN_HOLD       = 8'h05;
  localparam logic [7:0] REG_DOMAIN_STATUS     = 8'h06;
  localparam logic [7:0] REG_CLOCK_STATUS      = 8'h07;
  localparam logic [7:0] REG_RESET_COUNT       = 8'h08;
  localparam logic [7:0] REG_TRACE_LOSS_COUNT  = 8'h10;
  localparam logic [7:0] REG_RX_LOSS_COUNT     = 8'h11;
  localparam logic [7:0] REG_TRACE_STEADY_TIME = 8'h12;
  localparam logic [7:0] REG_BUS_ERROR_COUNT   = 8'h13;
  localparam logic [7:0] REG_RELOAD            = 8'h14;
  localparam logic [7:0] REG_LAST_BUS_ERROR    = 8'h15;
  localparam logic [7:0] REG_VOTE_MISMATCH     = 8'h18;
  localparam logic [7:0] REG_ECC_CORRECTED     = 8'h20;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h30;
  localparam logic [7:0] REG_EVENT_LOG_COUNT   = 8'h40;
  localparam logic [7:0] REG_EVENT_LOG_INDEX   = 8'h41;
  localparam logic [7:0] REG_EVENT_LOG_LOW     = 8'h42;
  localparam logic [7:0] REG_EVENT_LOG_HIGH    = 8'h43;
  localparam logic [7:0] REG_EVENT_LOG_STATUS  = 8'h44;
  localparam logic [7:0] REG_LOG_SCRUB_PASSES  = 8'h45;

  localparam logic [31:0] ID_VALUE      = 32'h454C544E;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;
  localparam logic [31:0] RELOAD_KEY    = 32'h52454C44;

  // Counter words sit in the store at their register address. The scrub
  // pass count takes the unused word of DOMAIN_HOLD.
  localparam logic [5:0] WORD_SCRUB_PASSES = 6'h05;

  // local events, each counted until its word next passes the store pipeline
  localparam int LOCAL_EVENTS = 9;
  localparam int EVENT_RESET       = 0;  // 0 to 4, one per target
  localparam int EVENT_TRACE_LOSS  = 5;
  localparam int EVENT_RX_LOSS     = 6;
  localparam int EVENT_BUS_ERROR   = 7;
  localparam int EVENT_SCRUB_PASS  = 8;

  // counter word of local event i
  function automatic logic [5:0] event_word(input int i);
    case (i)
      EVENT_TRACE_LOSS: return REG_TRACE_LOSS_COUNT[5:0];
      EVENT_RX_LOSS:    return REG_RX_LOSS_COUNT[5:0];
      EVENT_BUS_ERROR:  return REG_BUS_ERROR_COUNT[5:0];
      EVENT_SCRUB_PASS: return WORD_SCRUB_PASSES;
      default:          return REG_RESET_COUNT[5:0] + 6'(i - EVENT_RESET);
    endcase
  endfunction

  // counted sources: 0x18 to 0x3F, each a 10-bit Gray count
  localparam int SOURCES = 40;

  // memory m's domain
  function automatic logic [3:0] memory_domain(input int m);
    if (m <= 8) return DOMAIN_DECODE;
    if (m <= 11) return DOMAIN_SDRAM;
    if (m == 13) return DOMAIN_BUS;
    return DOMAIN_ETH_TX;
  endfunction

  // domain of counted source s (word 0x18 + s)
  function automatic logic [3:0] source_domain(input int s);
    if (s < 8) return 4'(s);
    return memory_domain((s - 8) % 16);
  endfunction

  // toggle pair that serves a VOTE_MISMATCH domain, TARGET_LOCAL for bus
  function automatic logic [2:0] domain_target(input logic [3:0] d);
    case (d)
      DOMAIN_TRACE:  return TARGET_TRACE;
      DOMAIN_DECODE: return TARGET_DECODE;
      DOMAIN_SDRAM:  return TARGET_SDRAM;
      DOMAIN_ETH_TX: return TARGET_ETH_TX;
      DOMAIN_ETH_RX: return TARGET_ETH_RX;
      default:       return TARGET_LOCAL;
    endcase
  endfunction

  // Toggle pair, or the supervisor, that answers a register address. The
  // sets follow the interface description's tables, so that an address no
  // register answers ends after one cycle.
  function automatic logic [2:0] register_target(input logic [15:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    if (address[15:11] != 5'd0) return TARGET_NONE;
    case (address[10:8])
      3'd0: begin
        if (offset <= 8'h0C || (offset >= 8'h10 && offset <= 8'h15) ||
            (offset >= 8'h18 && offset <= 8'h1D) || (offset >= 8'h20 && offset <= 8'h45))
          return TARGET_LOCAL;
      end
      3'd1: begin
        if (offset <= 8'h09) return TARGET_TRACE;
        if (offset <= 8'h0B) return TARGET_DECODE;
        if ((offset >= 8'h10 && offset <= 8'h20) || (offset >= 8'h30 && offset <= 8'h40) ||
            (offset >= 8'h50 && offset <= 8'h60))
          return TARGET_TRACE;
      end
      3'd2: begin
        if ((offset <= 8'h7F && offset[3:0] <= 4'd10) || offset == 8'h80) return TARGET_DECODE;
      end
      3'd3: begin
        if (offset <= 8'h0B || (offset >= 8'h10 && offset <= 8'h1F)) return TARGET_DECODE;
      end
      3'd4: begin
        if (offset <= 8'h38 || (offset >= 8'h40 && offset <= 8'h42) ||
            (offset >= 8'h44 && offset <= 8'h4B) || (offset >= 8'h50 && offset <= 8'h5B))
          return TARGET_DECODE;
      end
      3'd5: begin
        if (offset <= 8'h0D) return TARGET_SDRAM;
      end
      3'd6: begin
        if (offset <= 8'h05 || (offset >= 8'h13 && offset <= 8'h19)) return TARGET_ETH_TX;
        if (offset >= 8'h10 && offset <= 8'h12) return TARGET_ETH_RX;
      end
      default: ;
    endcase
    return TARGET_NONE;
  endfunction

  // log kind and source of a counter word, kind 0 for a word never logged
  function automatic logic [11:0] word_source(input logic [5:0] word);
    logic [3:0] kind;
    logic [3:0] domain;
    logic [3:0] memory;
    kind   = 4'd0;
    domain = 4'd0;
    memory = 4'd0;
    if (word >= 6'h08 && word <= 6'h0C) begin
      kind   = KIND_RESET;
      domain = word <= 6'h0A ? 4'(word - 6'h08) : 4'(word - 6'h08 + 6'd1);
    end else if (word == 6'h10) begin
      kind   = KIND_CLOCK_LOSS;
      domain = DOMAIN_TRACE;
    end else if (word == 6'h11) begin
      kind   = KIND_CLOCK_LOSS;
      domain = DOMAIN_ETH_RX;
    end else if (word == 6'h13) begin
      kind   = KIND_BUS_ERROR;
      domain = DOMAIN_BUS;
    end else if (word >= 6'h18 && word <= 6'h1D) begin
      kind   = KIND_VOTE;
      domain = 4'(word - 6'h18);
    end else if (word >= 6'h20) begin
      kind   = word[4] ? KIND_UNCORRECTABLE : KIND_CORRECTED;
      memory = word[3:0];
      domain = memory_domain(int'(word[3:0]));
    end
    return {kind, domain, memory};
  endfunction

  // words that count events and saturate, cleared by a write
  function automatic logic word_clearable(input logic [5:0] word);
    return (word >= 6'h08 && word <= 6'h0C) || word == 6'h10 || word == 6'h11 || word == 6'h13 ||
           (word >= 6'h18 && word <= 6'h1D) || word >= 6'h20;
  endfunction

endpackage
