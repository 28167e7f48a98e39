// ---------------------------------------------------------------
// known_check.sv : counts X and Z samples of one output
// ---------------------------------------------------------------
module known_check #(
  parameter string NAME      = "",
  parameter int    WIDTH     = 1,
  parameter string KIND      = "control",
  parameter string QUALIFIER = ""
) (
  input logic             clock,
  input logic             checking,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  int      samples       = 0;
  int      unknown       = 0;
  int      nonzero       = 0;
  realtime first_unknown = 0.0;

  // A qualified output, such as a response field, counts only in cycles where its qualifier is 1
  always @(posedge clock) begin
    if (checking && (KIND != "qualified" || qualifier === 1'b1)) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) first_unknown = $realtime;
        unknown++;
      end else if (value != '0) begin
        nonzero++;
      end
    end
  end

  // Data outputs are counted for the record and do not decide the run
  function automatic bit passed();
    return KIND == "data" || (samples > 0 && unknown == 0);
  endfunction

  function automatic void report();
    string verdict;
    string kind;
    if (KIND == "data")  verdict = "INFO";
    else if (passed())   verdict = "PASS";
    else                 verdict = "FAIL";
    kind = KIND == "qualified" ? {KIND, "_by_", QUALIFIER} : KIND;
    if (unknown == 0)
      $display("output %s %s samples %0d unknown %0d nonzero %0d %s", NAME, kind, samples, unknown,
               nonzero, verdict);
    else
      $display("output %s %s samples %0d unknown %0d nonzero %0d %s first unknown at %0.3f ns", NAME, kind,
               samples, unknown, nonzero, verdict, first_unknown);
  endfunction

endmodule
