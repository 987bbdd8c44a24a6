[[coverage.exclude]]
module = "top_registers"
text = ["else if (overrun_event)", "else if (matrix_overrun)"]
reason = "MATRIX_OVERRUN follows only an overrun of the matrix pipeline, which no stream can cause, because every two window sums reach the pipeline at least 23 cycles apart at any rate where it needs 16 (the specification, section Spacing at the matrix pipeline), and a core reset drops every sum in flight on the spine. The unit testbench of the top register node drives matrix_overrun and checks the sticky bit, its clear and an overrun against a clear in the same cycle."
