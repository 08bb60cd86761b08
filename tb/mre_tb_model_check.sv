module mre_tb_model_check;

  import mre_model::*;

  mre_reference model;
  int failures;
  logic [63:0] desc_a;
  logic [63:0] desc_b;
  logic [63:0] desc_c;

  task automatic expect_text(string what, string result, bit should_fail);
    if (should_fail && (result == "")) begin
      $display("MODEL CHECK FAIL %s: accepted", what);
      failures++;
    end else if (!should_fail && (result != "")) begin
      $display("MODEL CHECK FAIL %s: %s", what, result);
      failures++;
    end
  endtask

  function automatic logic [55:0] copy_of(logic [63:0] desc, int port, int rid, bit last);
    return make_copy(desc, port, rid[15:0], last);
  endfunction

  initial begin
    failures = 0;
    model = new();

    // TABLES
    // Pipe 0 walks X (rid 10, port 3) then Y (rid 11, port 3). Pipe 1 has one
    // node with ports 0 and 2.
    model.set_node(8, make_node(10, 8'h08, 9, 0, 0));
    model.set_node(9, make_node(11, 8'h08, 0, 1, 0));
    model.set_node(10, make_node(5, 8'h05, 0, 1, 0));
    model.set_node(11, make_node(7, 8'h01, 0, 1, 0));
    model.set_group(1, make_entry(4, 4'b0011, 8, 10, 0, 0, 0));
    model.set_group(2, make_entry(0, 4'b0000, 0, 0, 0, 0, 0));
    model.set_group(3, make_entry(0, 4'b0001, 8, 0, 0, 0, 0));

    // SAME ENTRY, TWO PACKETS
    desc_a = make_desc(1, 1, 64, 3, 2, 0);
    desc_b = make_desc(2, 1, 1500, 4, 5, 0);
    expect_text("accept A", model.accept(desc_a), 0);
    expect_text("accept B", model.accept(desc_b), 0);
    expect_text("reuse of A", model.accept(desc_a), 1);
    model.reset_core();
    expect_text("accept A again", model.accept(desc_a), 0);
    expect_text("accept B again", model.accept(desc_b), 0);
    expect_text("A X", model.copy(0, copy_of(desc_a, 3, 10, 0)), 0);
    expect_text("B X", model.copy(0, copy_of(desc_b, 3, 10, 0)), 0);
    expect_text("B Y ahead of A Y", model.copy(0, copy_of(desc_b, 3, 11, 1)), 1);
    expect_text("A Y", model.copy(0, copy_of(desc_a, 3, 11, 1)), 0);
    expect_text("A Y twice", model.copy(0, copy_of(desc_a, 3, 11, 1)), 1);
    expect_text("A wrong length", model.copy(1, copy_of(desc_b, 0, 5, 0) ^ 56'h1), 1);
    expect_text("A pipe 1 last early", model.copy(1, copy_of(desc_a, 2, 5, 1)), 1);
    model.reset_core();

    // FREE RULES
    expect_text("accept A", model.accept(desc_a), 0);
    expect_text("A X", model.copy(0, copy_of(desc_a, 3, 10, 0)), 0);
    expect_text("A Y", model.copy(0, copy_of(desc_a, 3, 11, 1)), 0);
    expect_text("A p1 port 0", model.copy(1, copy_of(desc_a, 0, 5, 0)), 0);
    model.depart(1);
    model.depart(1);
    model.depart(1);
    expect_text("early free", model.free(1), 1);
    model.reset_core();
    expect_text("accept A", model.accept(desc_a), 0);
    expect_text("A X", model.copy(0, copy_of(desc_a, 3, 10, 0)), 0);
    expect_text("A Y", model.copy(0, copy_of(desc_a, 3, 11, 1)), 0);
    expect_text("A p1 port 0", model.copy(1, copy_of(desc_a, 0, 5, 0)), 0);
    expect_text("A p1 port 2", model.copy(1, copy_of(desc_a, 2, 5, 1)), 0);
    expect_text("A after last", model.copy(1, copy_of(desc_a, 2, 5, 1)), 1);
    for (int i = 0; i < 4; i++) begin
      model.depart(1);
    end
    expect_text("free A", model.free(1), 0);
    expect_text("free A twice", model.free(1), 1);
    model.depart(1);
    if (model.flags_required != 4'b0010) begin
      $display("MODEL CHECK FAIL DEC_ZERO flag %b", model.flags_required);
      failures++;
    end
    if ((model.desc_count != 1) || (model.free_count != 2) || (model.copy_count[0] != 2) ||
        (model.copy_count[1] != 3)) begin
      $display("MODEL CHECK FAIL counters");
      failures++;
    end
    model.reset_core();

    // DROPS
    desc_c = make_desc(3, 2, 100, 0, 0, 0);
    expect_text("accept empty mask", model.accept(desc_c), 0);
    expect_text("free empty mask", model.free(3), 0);
    desc_c = make_desc(4, 3, 100, 0, 0, 0);
    expect_text("accept zero total", model.accept(desc_c), 0);
    expect_text("copy of a drop", model.copy(0, copy_of(desc_c, 3, 10, 0)), 1);
    model.reset_core();
    expect_text("accept zero total", model.accept(desc_c), 0);
    expect_text("free zero total", model.free(4), 0);
    if ((model.drop_count != 1) || (model.flags_required != 4'b0001)) begin
      $display("MODEL CHECK FAIL drop count %0d flags %b", model.drop_count, model.flags_required);
      failures++;
    end
    expect_text("flags read", model.check_flags(32'h1), 0);
    expect_text("flags read short", model.check_flags(32'h0), 1);
    expect_text("flags read extra", model.check_flags(32'h9), 1);
    model.reset_core();

    // ENTRY CHANGE UNDER TRAFFIC
    // Packets during the write may read either entry. Order across the change is free.
    expect_text("accept A old", model.accept(desc_a), 0);
    model.group_write_begin(1, make_entry(1, 4'b0010, 0, 11, 0, 0, 0));
    expect_text("accept B either", model.accept(desc_b), 0);
    model.group_write_end(1, 1);
    desc_c = make_desc(5, 1, 9, 1, 1, 0);
    expect_text("accept C new", model.accept(desc_c), 0);
    expect_text("C new copy", model.copy(1, copy_of(desc_c, 0, 7, 1)), 0);
    expect_text("C old copy", model.copy(0, copy_of(desc_c, 3, 10, 0)), 1);
    expect_text("B new copy", model.copy(1, copy_of(desc_b, 0, 7, 1)), 0);
    expect_text("B old after new", model.copy(0, copy_of(desc_b, 3, 10, 0)), 1);
    expect_text("A old copy", model.copy(0, copy_of(desc_a, 3, 10, 0)), 0);
    model.depart(2);
    expect_text("free B", model.free(2), 0);
    expect_text("resolve to old", model.group_resolve(1, make_entry(4, 4'b0011, 8, 10, 0, 0, 0)), 1);
    expect_text("resolve to new", model.group_resolve(1, make_entry(1, 4'b0010, 0, 11, 0, 0, 0)), 0);
    model.group_write_begin(1, make_entry(4, 4'b0011, 8, 10, 0, 0, 0));
    expect_text("resolve mixed", model.group_resolve(1, make_entry(4, 4'b0011, 8, 11, 0, 0, 0)), 1);
    expect_text("resolve back", model.group_resolve(1, make_entry(4, 4'b0011, 8, 10, 0, 0, 0)), 0);

    if (failures == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL %0d", failures);
    end
    $finish;
  end

endmodule
