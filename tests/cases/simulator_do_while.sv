// A do-while result that a class method returns, which the simulator turns into 0.
class draw_source;
  int state = 1;

  function int below(int m);
    state = state * 1103515245 + 12345;
    return ((state >>> 8) % m + m) % m;
  endfunction
endclass

class sid_picker;
  draw_source draw = new;

  function bit map_invalid(int i);
    return i % 53 == 17;
  endfunction

  // Same shape as the bench's valid server ID pick
  function bit [15:0] pick_sid_valid();
    int i;
    do
      i = draw.below(512);
    while (map_invalid(i));
    return 16'(i);
  endfunction
endclass

module simulator_do_while;
  // First eight picks from a seed of 1, computed outside the simulator
  bit [15:0] expected [8] = '{16'd126, 16'd484, 16'd411, 16'd479, 16'd372, 16'd182, 16'd430, 16'd188};

  initial begin
    sid_picker picker;
    bit [15:0] got;
    int wrong;

    picker = new;
    wrong = 0;
    foreach (expected[n]) begin
      got = picker.pick_sid_valid();
      $display("pick %0d: %0d, expected %0d", n, got, expected[n]);
      if (got != expected[n])
        wrong++;
    end

    if (wrong > 0)
      $fatal(1, "%0d of 8 do-while picks are wrong", wrong);
    $display("PASS do-while result returned by a class method");
    $finish;
  end
endmodule
