package ofe_pkg;

  typedef struct packed {
    logic       drain;
    logic       first;
    logic [5:0] col;
    logic       emit;
    logic       last;
    logic       odd;
  } tag_t;

endpackage
