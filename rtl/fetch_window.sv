// Word windows of one field's four candidate streams and the byte crossbar behind them.
module fetch_window #(
  parameter int K = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][63:0]  rdata,
  input  logic [7:0]        land,            // entries that take a word this cycle
  input  logic [3:0][1:0]   land_bank,       // bank that each stream's word comes from
  input  logic [K-1:0]      luma_entry,
  input  logic [K-1:0][1:0] luma_pixel,
  input  logic [K-1:0]      chroma_entry,
  input  logic [K-1:0]      chroma_pair,
  input  logic              parity,
  output logic [K-1:0][7:0] luma,
  output logic [K-1:0][7:0] chroma
);

  // Stream of candidate kind k: 0 centre, 1 line above, 2 line below, 3 zero vector
  function automatic int stream_of(input int k);
    return (k == 1) ? 1 : (k == 2) ? 2 : (k == 3 || k >= 6) ? 3 : 0;
  endfunction

  // WINDOWS
  // Entry 2s + e is entry e of stream s. Both entries of a stream hold words of the stream's line, so the words
  // that land in one cycle for a stream come from one bank. A landing word is used at once, so the candidates of
  // a pixel whose last read was issued two cycles ago need no extra stage.
  logic [7:0][63:0] window;
  logic [7:0][63:0] current;
  logic [3:0][63:0] arriving;

  for (genvar s = 0; s < 4; s++) begin : gen_stream
    assign arriving[s] = rdata[land_bank[s]];
  end

  for (genvar r = 0; r < 8; r++) begin : gen_entry
    assign current[r] = land[r] ? arriving[r / 2] : window[r];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window[r] <= '0;
      end else if (land[r]) begin
        window[r] <= current[r];
      end
    end
  end

  // CROSSBAR
  // Luma of pixel 4w + i is byte 2i + 1 of word w. Chroma of pair 2w + j is byte 4j, or 4j + 2 for Cr at odd x.
  for (genvar k = 0; k < K; k++) begin : gen_candidate
    localparam int STREAM = stream_of(k);

    logic [63:0] luma_word;
    logic [63:0] chroma_word;

    assign luma_word = current[2 * STREAM + 32'(luma_entry[k])];
    assign chroma_word = current[2 * STREAM + 32'(chroma_entry[k])];
    assign luma[k] = luma_word[{luma_pixel[k], 4'b1000} +: 8];
    assign chroma[k] = chroma_word[{chroma_pair[k], parity, 4'b0000} +: 8];
  end

endmodule
