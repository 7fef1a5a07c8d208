// Builds the wrapper testbench against release 2.2's wrappers, which have no test_en port.
`define PIM_SRAM_NO_TEST_EN
