// =============================================================================
// locals_in_timed_loops.sv    Locals set in timed loops, read after them
// =============================================================================

`timescale 1ns/1ps

module locals_in_timed_loops;

  bit clk;
  int wrong;

  always #0.5 clk = !clk;

  task automatic check(string form, longint got, longint wanted);
    if (got != wanted)
      wrong++;
    $display("%-5s %-46s read %0d, set %0d", got == wanted ? "ok" : "WRONG", form, got, wanted);
  endtask

  class waiter;
    task tick();
      @(posedge clk);
    endtask
  endclass

  class probe;
    waiter other;

    function new();
      other = new();
    endfunction

    task tick();
      @(posedge clk);
    endtask

    task tick_out(output int value);
      @(posedge clk);
      value = 7;
    endtask

    function void note(string text);
      $display("      note: %s", text);
    endfunction

    // Faulty form
    task set_then_call();
      int last;
      last = -1;
      for (int i = 1; i <= 3; i++) begin
        last = i;
        tick();
      end
      check("for: set, then a timed method call", last, 3);
    endtask

    task set_in_branch_then_call();
      int first_old;
      int last_new;
      first_old = -1;
      last_new  = -1;
      for (int offset = 12; offset <= 16; offset++) begin
        if (offset[0])
          last_new = offset;
        else if (first_old < 0)
          first_old = offset;
        tick();
      end
      check("for: set in a branch, then a call (first)", first_old, 12);
      check("for: set in a branch, then a call (last)", last_new, 15);
      note($sformatf("after a function call: first %0d, last %0d", first_old, last_new));
      check("the same, after a function with a side effect", last_new, 15);
    endtask

    task while_form();
      int count;
      count = 0;
      while (count < 3) begin
        count++;
        tick();
      end
      check("while: count++, then a call", count, 3);
    endtask

    task repeat_form();
      longint total;
      total = -1;
      repeat (3) begin
        total = total + 2;
        tick();
      end
      check("repeat: longint, then a call", total, 5);
    endtask

    task other_object_form();
      int last;
      last = -1;
      for (int i = 1; i <= 3; i++) begin
        last = i;
        other.tick();
      end
      check("for: set, then another object's timed task", last, 3);
    endtask

    task output_form();
      int value;
      value = -1;
      for (int i = 1; i <= 2; i++) begin
        tick_out(value);
        tick();
      end
      check("for: output argument, then a call", value, 7);
    endtask

    // Forms that read the value set
    task event_between();
      int last;
      last = -1;
      for (int i = 1; i <= 3; i++) begin
        last = i;
        @(posedge clk);
        tick();
      end
      check("for: set, @, then a call", last, 3);
    endtask

    task call_then_set();
      int last;
      last = -1;
      for (int i = 1; i <= 3; i++) begin
        tick();
        last = i;
      end
      check("for: a call, then set", last, 3);
    endtask

    task do_while_form();
      int last;
      last = -1;
      do begin
        last++;
        tick();
      end while (last < 2);
      check("do-while: set, then a call", last, 2);
    endtask

    task array_form();
      int result [int];
      for (int i = 1; i <= 3; i++) begin
        result[i] = i;
        tick();
      end
      check("for: associative array, then a call", result.size(), 3);
    endtask

    task read_in_loop();
      int value;
      int differ;
      differ = 0;
      for (int i = 1; i <= 3; i++) begin
        value = i;
        tick();
        if (value != i)
          differ++;
      end
      check("for: set, call, read in the same pass", differ, 0);
    endtask
  endclass

  task automatic module_task_form();
    int last;
    last = -1;
    for (int i = 1; i <= 3; i++) begin
      last = i;
      @(posedge clk);
    end
    check("module task: set, then @", last, 3);
  endtask

  initial begin
    probe p;
    p = new();
    p.set_then_call();
    p.set_in_branch_then_call();
    p.while_form();
    p.repeat_form();
    p.other_object_form();
    p.output_form();
    p.event_between();
    p.call_then_set();
    p.do_while_form();
    p.array_form();
    p.read_in_loop();
    module_task_form();
    if (wrong == 0)
      $display("REPRO PASS");
    else
      $display("REPRO FAIL %0d reads not the value set", wrong);
    $finish;
  end

endmodule
