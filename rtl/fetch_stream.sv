// Tag directory of one candidate stream's two-word window.
module fetch_stream (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            update,
  input  logic [4:0]      line_tag,      // {slot, bank} of the stream's line
  input  logic [7:0]      low_word,
  input  logic [7:0]      high_word,
  output logic            low_entry,
  output logic            high_entry,
  output logic [1:0]      fill
);

  logic [1:0]       valid;
  logic [1:0][12:0] tag;
  logic             recent;            // entry that the last pixel used for its high word

  // LOOKUP
  logic       single;
  logic [1:0] low_hit;
  logic [1:0] high_hit;
  logic       low_miss;
  logic       high_miss;

  assign single = low_word == high_word;
  assign low_hit[0] = valid[0] && (tag[0] == {line_tag, low_word});
  assign low_hit[1] = valid[1] && (tag[1] == {line_tag, low_word});
  assign high_hit[0] = valid[0] && (tag[0] == {line_tag, high_word});
  assign high_hit[1] = valid[1] && (tag[1] == {line_tag, high_word});
  assign low_miss = !(|low_hit);
  assign high_miss = !(|high_hit);

  // ALLOCATION
  // A single missing word replaces the entry not used last, so a slow pan keeps the word it still needs.
  assign low_entry = single ? (low_miss ? !recent : low_hit[1])
                   : low_miss ? high_hit[0]
                   : low_hit[1];
  assign high_entry = single ? low_entry : !low_entry;
  assign fill[0] = (low_miss && !low_entry) || (high_miss && !high_entry);
  assign fill[1] = (low_miss && low_entry) || (high_miss && high_entry);

  // DIRECTORY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      tag <= '0;
      recent <= 1'b0;
    end else if (clear) begin
      valid <= '0;
    end else if (update) begin
      valid[low_entry] <= 1'b1;
      valid[high_entry] <= 1'b1;
      tag[low_entry] <= {line_tag, low_word};
      tag[high_entry] <= {line_tag, high_word};
      recent <= high_entry;
    end
  end

endmodule
