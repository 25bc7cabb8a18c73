// Read rule on the quad read side

bind rxa_fifo_read rxa_prove_read_rule #(.ASSUME(0)) u_prove_read_rule (.*);
