--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,13 +33,19 @@
                                    open, then a START in the first cycle that BUSY allows
 ``+test=ahb_reset +seed=8``        ``ahb_hresetn`` during a pass, while idle and during the START
                                    handshake, with an access in the first cycle after release
-``+test=registers +seed=9``        ID, reset values, field masks, byte lanes, unmapped addresses,
-                                   idle, busy and unselected transfers, W1C
+``+test=registers +seed=9``        ID, reset values, CLAMPED read-only, field masks, byte lanes,
+                                   unmapped addresses, idle, busy and unselected transfers, W1C
 ``+test=control +seed=10``         BUSY in the cycle after START, START while BUSY, START with
                                    WIDTH or HEIGHT 0, configuration writes during a pass,
                                    an address phase extended by ``ahb_hready``
 ``+test=workload``                 ``exp_work`` then ``flow_work`` with every stream always ready,
                                    and the figures below
+``+test=clamped +seed=11``         CLAMPED: the cases of ``tests/cases/eco1`` clamped in x only, in
+                                   y only, in both and not at all, an expansion pass after a flow
+                                   pass, writes to CLAMPED, START while BUSY, ``rst_n`` and
+                                   ``ahb_hresetn`` during a pass, and ``rst_n`` at 0 to 12 cycles
+                                   after the last result, which must end the pass with DONE
+                                   and the whole count or with ABORTED and 0
 ================================== ==================================================================
 
 Stall runs hold ``tvalid`` low for random gaps in mid-row and on the first and
@@ -80,6 +86,15 @@
   stream accepts or offers a beat.
 * BUSY falls only after every beat of the pass has moved, and STATUS then
   equals the bench's register model.
+* While a pass runs, the bench reads CLAMPED and STATUS in turn in
+  back-to-back transfers. A CLAMPED read followed by a STATUS read that
+  still shows BUSY gives the previous pass's value. The read just before
+  BUSY is seen to fall gives the old or the new value; the new one there
+  means the read fell in the first ``hclk`` cycle after DONE was set, and the
+  clamped run fails if that never happens.
+* After every pass, CLAMPED equals ``clamped.hex`` of the case from
+  ``tests/cases/eco1`` when DONE was set, 0 after ABORTED, and 0 after a pass
+  that ran across ``ahb_hresetn``. ID reads 0x4F46_4532.
 * ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every ``hclk`` cycle after
   reset.
 
--- a/tb/ofe_tb.sv
+++ b/tb/ofe_tb.sv
@@ -21,8 +21,9 @@
   localparam logic [11:0] ADDR_SIZE = 12'h010;
   localparam logic [11:0] ADDR_SHIFT = 12'h014;
   localparam logic [11:0] ADDR_LAMBDA = 12'h018;
+  localparam logic [11:0] ADDR_CLAMPED = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_4532;
   localparam logic [31:0] PASS_MASK = 32'h0000_0031;
   localparam logic [31:0] SIZE_MASK = 32'h07FF_07FF;
   localparam logic [31:0] SHIFT_MASK = 32'h0000_001F;
@@ -110,6 +111,7 @@
   int cur_total = 0;
   int ref_total = 0;
   int out_total = 0;
+  logic [31:0] case_clamped [1];
 
   // pass and stream state
   bit pass_open = 0;
@@ -155,6 +157,8 @@
   logic [31:0] model_shift = 0;
   logic [31:0] model_lambda = 0;
   logic [31:0] model_sticky = 0;
+  logic [31:0] model_clamped = 0;
+  int first_cycle_reads = 0;
 
   // ahb transfer list
   logic seq_write [16];
@@ -238,6 +242,12 @@
     return stripe == stripe_count - 1 ? width - 48 * stripe : 48;
   endfunction
 
+  // the revision 1.1 cases live in eco1/, beside the expected counts of all cases
+  function automatic string case_base(input string name);
+    if (name.len() > 5 && name.substr(0, 4) == "eco1/") return name.substr(5, name.len() - 1);
+    return name;
+  endfunction
+
   task automatic load_case(input string name);
     int index;
     int beats;
@@ -246,6 +256,9 @@
     $readmemh($sformatf("tests/cases/%s/cur.hex", name), cur_mem);
     $readmemh($sformatf("tests/cases/%s/ref.hex", name), ref_mem);
     $readmemh($sformatf("tests/cases/%s/out.hex", name), out_mem);
+    case_clamped[0] = 'x;
+    $readmemh($sformatf("tests/cases/eco1/%s/clamped.hex", case_base(name)), case_clamped);
+    if ($isunknown(case_clamped[0])) abort_run($sformatf("case %s has no expected CLAMPED", name));
     case_name = name;
     cfg_pass = cfg_mem[0];
     cfg_size = cfg_mem[1];
@@ -589,6 +602,7 @@
     model_shift = 0;
     model_lambda = 0;
     model_sticky = 0;
+    model_clamped = 0;
   endfunction
 
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = SIZE_WORD,
@@ -669,6 +683,7 @@
     if (value != ID_VALUE) fail($sformatf("ID read in the first cycle after reset gives %h", value));
     wait_idle("after reset", value);
     if (value != 0) fail($sformatf("STATUS %h after reset", value));
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED after reset");
   endtask
 
   // passes
@@ -728,23 +743,80 @@
     return period_ns * (4.0 * (cur_total + ref_total + out_total) + 1000.0 * stripe_count + 2000.0);
   endfunction
 
-  // polls until BUSY falls, then checks counts and STATUS; events are the sticky bits the pass must set, and a pass
-  // that was running across ahb_hresetn sets no DONE
-  task automatic finish_pass(input logic [31:0] events, input bit counted = 1);
-    logic [31:0] status;
-    longint spans = 0;
-    longint cycles;
+  function automatic void read_phase(input logic [11:0] addr);
+    ahb_hsel = 1;
+    ahb_htrans = TRANS_NONSEQ;
+    ahb_haddr = addr;
+    ahb_hwrite = 0;
+    ahb_hsize = SIZE_WORD;
+    ahb_hwdata = random_word();
+  endfunction
+
+  function automatic void idle_phase();
+    ahb_hsel = 0;
+    ahb_htrans = TRANS_IDLE;
+    ahb_haddr = 12'(random_word());
+    ahb_hwrite = random_word() % 2 == 1;
+    ahb_hsize = SIZE_WORD;
+    ahb_hwdata = random_word();
+  endfunction
+
+  // CLAMPED and STATUS in turn in back-to-back reads until BUSY falls, then CLAMPED once more. DONE and the new
+  // count arrive on one edge, so a CLAMPED read just before a STATUS read that still shows BUSY must give the
+  // previous pass's value, and the one just before the first STATUS read without BUSY gives either value.
+  task automatic poll_pass_end(input logic [31:0] events, output logic [31:0] status, output logic [31:0] boundary,
+                               output logic [31:0] after, output bit busy_seen);
+    logic [31:0] clamped = 0;
+    bit status_phase = 0;
+    bit ended = 0;
+    bit finished = 0;
     real deadline = $realtime + pass_budget_ns();
-    do begin
-      reg_read(ADDR_STATUS, status);
-      if (status[BUSY] && status[3:1] != model_sticky[3:1])
-        fail($sformatf("%s: STATUS %h during the pass, expected sticky bits %h", case_name, status, model_sticky));
-      if (status[BUSY] && (status[5:4] & ~(model_sticky[5:4] | events[5:4])) != 0)
-        fail($sformatf("%s: STATUS %h shows an unexpected framing error", case_name, status));
+    busy_seen = 0;
+    @(posedge hclk);
+    #(HCLK_DRIVE_NS);
+    read_phase(ADDR_CLAMPED);
+    while (!finished) begin
+      @(posedge hclk);
+      #(HCLK_DRIVE_NS);
+      if (ended) idle_phase();
+      else read_phase(status_phase ? ADDR_CLAMPED : ADDR_STATUS);
+      @(negedge hclk);
+      if (ended) begin
+        after = ahb_hrdata;
+        finished = 1;
+      end else if (!status_phase) begin
+        clamped = ahb_hrdata;
+      end else begin
+        status = ahb_hrdata;
+        if (status[BUSY] && status[3:1] != model_sticky[3:1])
+          fail($sformatf("%s: STATUS %h during the pass, expected sticky bits %h", case_name, status, model_sticky));
+        if (status[BUSY] && (status[5:4] & ~(model_sticky[5:4] | events[5:4])) != 0)
+          fail($sformatf("%s: STATUS %h shows an unexpected framing error", case_name, status));
+        if (status[BUSY] && clamped != model_clamped)
+          fail($sformatf("%s: CLAMPED %h while BUSY, expected the previous pass's %h", case_name, clamped,
+                         model_clamped));
+        if (status[BUSY]) busy_seen = 1;
+        else ended = 1;
+        boundary = clamped;
+      end
+      status_phase = !status_phase;
       if ($realtime > deadline)
         abort_run($sformatf("%s: pass does not end (frame-1 %0d/%0d, frame-2 %0d/%0d, results %0d/%0d)", case_name,
                             cur_index, cur_total, ref_index, ref_total, out_index, out_total));
-    end while (status[BUSY]);
+    end
+  endtask
+
+  // polls until BUSY falls, then checks counts, STATUS, CLAMPED and ID; events are the sticky bits the pass must
+  // set, and a pass that was running across ahb_hresetn sets no DONE and leaves CLAMPED as it is
+  task automatic finish_pass(input logic [31:0] events, input bit counted = 1);
+    logic [31:0] status;
+    logic [31:0] boundary;
+    logic [31:0] after;
+    logic [31:0] previous = model_clamped;
+    bit busy_seen;
+    longint spans = 0;
+    longint cycles;
+    poll_pass_end(events, status, boundary, after, busy_seen);
 
     if (cur_index != cur_total || ref_index != ref_total || out_index != out_total)
       fail($sformatf("%s: BUSY fell with frame-1 %0d/%0d, frame-2 %0d/%0d, results %0d/%0d", case_name,
@@ -755,6 +827,14 @@
     pass_open = 0;
     armed = 0;
 
+    if (counted) model_clamped = case_clamped[0];
+    if (after != model_clamped)
+      fail($sformatf("%s: CLAMPED %h after the pass, expected %h", case_name, after, model_clamped));
+    if (boundary != previous && boundary != model_clamped)
+      fail($sformatf("%s: CLAMPED %h as BUSY falls, expected %h or %h", case_name, boundary, previous, model_clamped));
+    if (busy_seen && previous != model_clamped && boundary == model_clamped) first_cycle_reads++;
+    check_reg(ADDR_ID, ID_VALUE, "ID after a pass");
+
     for (int s = 0; s < stripe_count; s++) spans += stripe_last[s] - stripe_first[s] + 1;
     cycles = last_result_cycle - first_input_cycle + 1;
     pass_pixels_per_kcycle = spans > 0 ? int'(1000 * longint'(cur_total) / spans) : 0;
@@ -895,6 +975,7 @@
     wait_idle("core reset during a pass", status);
     start_pass();
     model_sticky[ABORTED] = 1;
+    model_clamped = 0;
     if (status != model_sticky) fail($sformatf("STATUS %h after a core reset during a pass, expected %h", status, model_sticky));
     finish_pass(0);
     check_config("after a core reset during a pass");
@@ -916,6 +997,7 @@
       fail($sformatf("a request cut by a core reset moved beats (%0d, %0d, %0d)", cur_index, ref_index, out_index));
     start_pass();
     model_sticky[ABORTED] = 1;
+    model_clamped = 0;
     if (status != model_sticky)
       fail($sformatf("STATUS %h after a core reset with a request open, expected %h", status, model_sticky));
     finish_pass(0);
@@ -967,6 +1049,7 @@
     check_reg(ADDR_SHIFT, 0, "SHIFT after ahb_hresetn");
     check_reg(ADDR_LAMBDA, 0, "LAMBDA after ahb_hresetn");
     check_reg(ADDR_ID, ID_VALUE, "ID after ahb_hresetn");
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED after ahb_hresetn during a pass");
     check_reg(ADDR_STATUS, 32'h1 << BUSY, "STATUS after ahb_hresetn during a pass");
     finish_pass(0, 0);
 
@@ -1003,12 +1086,13 @@
     logic [11:0] addr;
     logic [31:0] data;
     logic [2:0] size;
-    logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h03C, 12'h104, 12'h40C, 12'h80C, 12'hC10, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h024, 12'h020, 12'h03C, 12'h104, 12'h40C, 12'h80C, 12'hC10, 12'hFFC};
     logic [11:0] fields [4] = '{ADDR_PASS, ADDR_SIZE, ADDR_SHIFT, ADDR_LAMBDA};
     logic [31:0] masks [4] = '{PASS_MASK, SIZE_MASK, SHIFT_MASK, LAMBDA_MASK};
 
     check_reg(ADDR_ID, ID_VALUE, "ID");
     check_reg(ADDR_CTRL, 0, "CTRL reset value");
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED reset value");
     check_config("reset values");
     foreach (unmapped[i]) check_reg(unmapped[i], 0, "unmapped read");
 
@@ -1031,6 +1115,8 @@
 
     // read-only and unmapped writes
     reg_write(ADDR_ID, random_word());
+    reg_write(ADDR_CLAMPED, 32'hFFFF_FFFF);
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED after a write");
     check_reg(ADDR_ID, ID_VALUE, "ID after a write");
     foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFE);
     check_config("after writes to unmapped addresses");
@@ -1172,6 +1258,133 @@
     finish_pass(0);
   endtask
 
+  // rst_n between the last result and DONE: DONE with the whole count or ABORTED with 0
+  task automatic reset_after_results(input int offset);
+    logic [31:0] status;
+    logic [31:0] clamped;
+    real deadline;
+    stalls = 0;
+    program_case();
+    clear_status();
+    arm_sources(0);
+    start_pass();
+    deadline = $realtime + pass_budget_ns();
+    while (out_index < out_total) begin
+      @(negedge clk);
+      #0.01;
+      if ($realtime > deadline) abort_run($sformatf("%s: results stop at %0d", case_name, out_index));
+    end
+    if (offset > 0) begin
+      repeat (offset) @(posedge clk);
+      #(period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
+    end
+    rst_n = 0;
+    wait_clk(6);
+    pass_open = 0;
+    armed = 0;
+    core_reset_release();
+    wait_idle("core reset after the last result", status);
+    reg_read(ADDR_CLAMPED, clamped);
+    $display("rst_n %0d cycles after the last result: STATUS %h, CLAMPED %0d of %0d", offset, status, clamped,
+             case_clamped[0]);
+
+    if (status[DONE] == status[ABORTED]) begin
+      fail($sformatf("core reset %0d cycles after the last result: STATUS %h", offset, status));
+    end else if (status[DONE] && clamped != case_clamped[0]) begin
+      fail($sformatf("core reset %0d cycles after the last result: DONE with CLAMPED %0d, expected %0d", offset,
+                     clamped, case_clamped[0]));
+    end else if (status[ABORTED] && clamped != 0) begin
+      fail($sformatf("core reset %0d cycles after the last result: ABORTED with CLAMPED %0d", offset, clamped));
+    end
+    model_sticky[DONE] = status[DONE];
+    model_sticky[ABORTED] = status[ABORTED];
+    model_clamped = status[DONE] ? case_clamped[0] : 0;
+    if (status != model_sticky) fail($sformatf("STATUS %h after a core reset past the last result", status));
+    check_reg(ADDR_ID, ID_VALUE, "ID after a core reset past the last result");
+  endtask
+
+  task automatic test_clamped();
+    logic [31:0] status;
+
+    // each count differs from the one before, so that a read while BUSY tells the passes apart
+    load_case("eco1/clamp_x");
+    run_case(1);
+    load_case("eco1/clamp_y");
+    run_case(1);
+    load_case("eco1/clamp_both");
+    run_case(1);
+    load_case("eco1/clamp_none");
+    run_case(1);
+    load_case("eco1/clamp_y");
+    run_case(0);
+
+    // expansion after a flow pass, with random bits where a flow beat carries its prior flow
+    load_case("exp_narrow");
+    run_case(1);
+
+    // read-only
+    load_case("eco1/clamp_both");
+    run_case(0);
+    reg_write(ADDR_CLAMPED, 32'hFFFF_FFFF);
+    reg_write(ADDR_CLAMPED + 1, 32'h0000_0000, SIZE_BYTE);
+    reg_write(ADDR_CLAMPED + 2, 32'h0000_0000, SIZE_HALF);
+    check_reg(ADDR_CLAMPED, model_clamped, "CLAMPED after writes");
+
+    // START while BUSY
+    load_case("eco1/clamp_x");
+    stalls = 1;
+    program_case();
+    clear_status();
+    arm_sources(0);
+    start_pass();
+    wait_frame1(cur_total / 2);
+    reg_write(ADDR_CTRL, 1);
+    model_sticky[START_IGNORED] = 1;
+    finish_pass(0);
+
+    // rst_n during a pass, then the same case again from a cleared count
+    load_case("eco1/clamp_y");
+    stalls = 1;
+    program_case();
+    clear_status();
+    arm_sources(0);
+    start_pass();
+    wait_frame1(cur_total / 2);
+    core_reset_assert();
+    wait_clk(4);
+    pass_open = 0;
+    armed = 0;
+    wait_clk(8);
+    core_reset_release();
+    wait_idle("core reset during a pass", status);
+    model_sticky[ABORTED] = 1;
+    model_clamped = 0;
+    if (status != model_sticky) fail($sformatf("STATUS %h after a core reset during a pass", status));
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED after a core reset during a pass");
+    run_case(1);
+
+    // ahb_hresetn during a pass
+    load_case("eco1/clamp_x");
+    stalls = 1;
+    program_case();
+    clear_status();
+    arm_sources(0);
+    start_pass();
+    wait_frame1(cur_total / 2);
+    ahb_reset(4 + random_below(4));
+    check_reg(ADDR_CLAMPED, 0, "CLAMPED after ahb_hresetn during a pass");
+    finish_pass(0, 0);
+    check_reg(ADDR_STATUS, 0, "STATUS after a pass across ahb_hresetn");
+
+    // rst_n from the last result until after DONE
+    load_case("eco1/clamp_both");
+    for (int offset = 0; offset <= 12; offset++) reset_after_results(offset);
+    run_case(1);
+
+    $display("CLAMPED read in the first hclk cycle after DONE in %0d passes", first_cycle_reads);
+    if (first_cycle_reads == 0) fail("no CLAMPED read fell in the first hclk cycle after DONE");
+  endtask
+
   initial begin
     #0;
     reset_both();
@@ -1186,6 +1399,7 @@
     else if (test_name == "registers") test_registers();
     else if (test_name == "control") test_control();
     else if (test_name == "workload") test_workload();
+    else if (test_name == "clamped") test_clamped();
     else abort_run($sformatf("unknown test '%s'", test_name));
 
     wait_clk(50);
