[[coverage.exclude]]
module = "top_registers"
text = ["else if (overrun_event)", "else if (matrix_overrun)"]
reason = "MATRIX_OVERRUN follows only an overrun of the matrix pipeline, which no stream can cause: every two window sums reach the pipeline at least 31 cycles apart for any stream, gapped or stopped, and the pipeline of releases 1.2 and 1.4 accepts a sum in the cycle in which it arrives at any spacing of 31 cycles or more (the specification, sections Spacing at the matrix pipeline and Matrix pipeline at 31 cycles). A core reset clears the pipeline's schedule, and the next alignment leaves at least 3,086 cycles before the first sum. The unit testbench of the top register node drives matrix_overrun and checks the sticky bit, its clear and an overrun against a clear in the same cycle."
