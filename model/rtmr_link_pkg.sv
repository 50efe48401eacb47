`timescale 1ns/1fs

package rtmr_link_pkg;

    // registers
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h004;
    localparam logic [11:0] ADDR_LANE_MAP    = 12'h008;
    localparam logic [11:0] ADDR_LINK_CMD    = 12'h00C;
    localparam logic [11:0] ADDR_LINK_STATUS = 12'h010;
    localparam logic [11:0] ADDR_DESKEW      = 12'h014;
    localparam logic [11:0] ADDR_FILL        = 12'h018;
    localparam logic [11:0] ADDR_ERRORS      = 12'h020;
    localparam logic [11:0] ADDR_SKP         = 12'h030;
    localparam logic [11:0] ADDR_ELASTIC     = 12'h040;

    localparam logic [31:0] ID_VALUE         = 32'h52544D52;

    localparam int CTRL_ENABLE    = 0;
    localparam int CTRL_X2        = 1;
    localparam int CTRL_FLIP      = 2;
    localparam int CTRL_ALLOW_10G = 3;
    localparam int CTRL_MAP_SEL   = 4;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // tracker states
    localparam int STATE_DISABLED = 0;
    localparam int STATE_POLLING  = 1;
    localparam int STATE_RATE     = 2;
    localparam int STATE_U0       = 3;
    localparam int STATE_U1       = 4;
    localparam int STATE_U2       = 5;
    localparam int STATE_U3       = 6;

    // root clock edges from a reset port falling to its synchronized reset acting
    localparam int RESET_ASSERT_EDGES = 2;

    // LFPS bursts and the idle timeout, in tx_clk_div2 cycles
    localparam int LBPM_ONE_CYCLES    = 64;
    localparam int POLLING_BURSTS     = 4;
    localparam int GLITCH_CYCLES      = 16;
    localparam int WARM_RESET_LOW_POWER_CYCLES = 512;
    localparam int IDLE_TIMEOUT_CYCLES = 2048;

    // crossbar source of transmit lane tx, or -1 for none
    function automatic int map_source(input bit x2, input bit flip, input bit map_sel,
                                      input logic [31:0] lane_map, input int tx);
        if (map_sel)
            return lane_map[8 + tx] ? int'(lane_map[2 * tx +: 2]) : -1;
        if (x2)
            return flip ? 3 - tx : (tx + 2) % 4;
        case (tx)
            0: return flip ? 3 : 2;
            2: return flip ? -1 : 0;
            3: return flip ? 0 : -1;
            default: return -1;
        endcase
    endfunction

    // SKP block length after one retimer at 10 GT/s
    function automatic bit skp10_allowed(input int n_in, input int n_out);
        if (n_out < 1 || n_out > rtmr_line_pkg::SKP_N_MAX)
            return 0;
        if (n_out == n_in)
            return 1;
        if (n_out == n_in + 1)
            return 1;
        return n_out == n_in - 1 && n_in >= 2;
    endfunction

    // SKP ordered sets out for sets_in sent back to back at 5 GT/s, each kept, deleted or repeated
    function automatic bit skp5_allowed(input int sets_out, input int sets_in = 1);
        return sets_out >= 0 && sets_out <= 2 * sets_in;
    endfunction

    // 5 GT/s lane words gather data symbols in fours and give every ordered set a word of its own
    typedef struct packed {
        int open_symbols;
        int words;
        int symbols;
    } word5_t;

    localparam int UNIT_DATA = 0;
    localparam int UNIT_SET  = 1;

    function automatic word5_t word5_add(input word5_t previous, input int kind, input int count);
        word5_t state;
        state = previous;
        if (kind == UNIT_SET) begin
            if (state.open_symbols != 0)
                state.words++;
            state.open_symbols = 0;
            state.words++;
            state.symbols += count;
            return state;
        end
        state.symbols += count;
        state.open_symbols += count;
        if (state.open_symbols == 4) begin
            state.words++;
            state.open_symbols = 0;
        end
        return state;
    endfunction

    // read credit per tx_clk_div4 cycle, in raw bits
    function automatic int credit_per_cycle(input bit rate_10g);
        return rate_10g ? 32 : 16;
    endfunction

endpackage
