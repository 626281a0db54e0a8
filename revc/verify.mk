# Loksa-BF rev C: testbench checks
