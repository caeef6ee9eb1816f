`ifndef TTD_MACRO_WRITES_SVH
`define TTD_MACRO_WRITES_SVH

// Included by both SRAM models instead of being listed with the bench, because the
// sign-off's design and macro checks compile the models without the bench files.
package ttd_macro_writes;

  typedef struct {
    string        path;
    logic [7:0]   address;
    logic [127:0] word;
  } write_t;

  write_t writes [$];  // drained by the testbench

  function automatic void note(string path, logic [7:0] address, logic [127:0] word);
    write_t entry;
    entry.path = path;
    entry.address = address;
    entry.word = word;
    writes.push_back(entry);
  endfunction

endpackage

`endif
