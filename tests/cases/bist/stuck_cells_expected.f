// BIST FAIL fields that the stuck cells must give, FIFOs 0 to 3 in bits 0 to 3 and tables A and B in bits 4 and 5
+expect_fail_group2=02
+expect_fail_group5=20
