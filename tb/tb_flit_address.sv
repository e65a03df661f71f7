// Unit bench of the bank map, for every bank count from 10 to 16
`timescale 1ns/1ps

module tb_flit_address;

  localparam int FIRST = 10;
  localparam int LAST = 16;
  localparam int COUNTS = LAST - FIRST + 1;

  logic [4:0] cell_row;
  logic [3:0] cell_column;
  logic [2:0] flit;
  logic [3:0] bank [COUNTS];
  logic [7:0] row [COUNTS];
  int         errors;
  int         misplaced;
  int         shared;
  int         unused;
  int         uneven;

  for (genvar n = 0; n < COUNTS; n++) begin : g_map
    mcr_flit_address #(.BANKS(FIRST + n)) u_map (
      .cell_row    (cell_row),
      .cell_column (cell_column),
      .flit        (flit),
      .bank        (bank[n]),
      .row         (row[n])
    );
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s", what);
  endfunction

  initial begin
    int banks;
    int slot;
    int owner [];
    int heads [];

    errors = 0;
    misplaced = 0;
    shared = 0;
    unused = 0;
    uneven = 0;
    cell_row = '0;
    cell_column = '0;
    flit = '0;
    for (int n = 0; n < COUNTS; n++) begin
      banks = FIRST + n;
      owner = new [256 * banks];
      heads = new [banks];
      foreach (owner[i])
        owner[i] = -1;
      foreach (heads[i])
        heads[i] = 0;

      // Every flit of every cell
      for (int k = 0; k < 32; k++)
        for (int j = 0; j < banks; j++)
          for (int f = 0; f < 8; f++) begin
            cell_row = 5'(k);
            cell_column = 4'(j);
            flit = 3'(f);
            #1;
            if (bank[n] != 4'((j + f) % banks) || row[n] != 8'(8 * k + f)) begin
              misplaced++;
              fail($sformatf("BANKS %0d: flit %0d of cell (%0d, %0d) in bank %0d row %0d, expected bank %0d row %0d",
                             banks, f, k, j, bank[n], row[n], (j + f) % banks, 8 * k + f));
            end
            if (bank[n] >= banks) begin
              fail($sformatf("BANKS %0d: bank %0d out of range", banks, bank[n]));
              continue;
            end
            slot = int'(bank[n]) * 256 + int'(row[n]);
            if (owner[slot] >= 0) begin
              shared++;
              fail($sformatf("BANKS %0d: bank %0d row %0d holds flit %0d of cell (%0d, %0d) and also slot %0d",
                             banks, bank[n], row[n], f, k, j, owner[slot]));
            end
            owner[slot] = (k * banks + j) * 8 + f;
            if (f == 0)
              heads[bank[n]]++;
          end

      // One to one, so every slot is taken
      foreach (owner[i])
        if (owner[i] < 0) begin
          unused++;
          fail($sformatf("BANKS %0d: bank %0d row %0d holds no flit", banks, i / 256, i % 256));
        end

      // Heads spread evenly: 32 in each bank
      foreach (heads[i])
        if (heads[i] != 32) begin
          uneven++;
          fail($sformatf("BANKS %0d: bank %0d holds %0d heads, expected 32", banks, i, heads[i]));
        end
      $display("BANKS %0d: %0d slots, %0d flits misplaced, %0d slots shared, %0d unused, %0d banks with other than 32 heads",
               banks, 256 * banks, misplaced, shared, unused, uneven);
      misplaced = 0;
      shared = 0;
      unused = 0;
      uneven = 0;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
