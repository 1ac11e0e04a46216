# Benches of the 2K-pattern derivative
