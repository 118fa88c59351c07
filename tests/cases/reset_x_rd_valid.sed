# The reset of the rd_valid output register is taken out, so rd_valid holds an
# unknown value until the first clk_es edge after the data path leaves reset.
/^ *if (rst) begin$/,/^ *end else begin$/{
  /^ *rd_valid <= 1'b0;$/d
}
