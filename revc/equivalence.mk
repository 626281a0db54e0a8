# Loksa-BF rev C: equivalence
