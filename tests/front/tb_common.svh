// Shared testbench helpers

int    cycle = 0;
int    case_errors = 0;
int    cases_passed = 0;
int    cases_failed = 0;
string case_name = "";

`define CHECK(condition, message) \
  if (!(condition)) begin \
    case_errors++; \
    if (case_errors <= 10) $display("    error at cycle %0d: %s", cycle, message); \
  end

task automatic begin_case(input string name);
  case_name   = name;
  case_errors = 0;
  $display("  case %s", name);
endtask

task automatic end_case();
  if (case_errors == 0) begin
    cases_passed++;
    $display("    ok");
  end else begin
    cases_failed++;
    $display("    FAILED with %0d errors", case_errors);
  end
endtask

task automatic finish_bench(input string bench);
  $display("RESULT %s %0d passed, %0d failed", bench, cases_passed, cases_failed);
  $finish;
endtask
