# planted fault: equal keys in the seeder's proposal tree go to the later proposal, whatever their pair labels
s/{one.key, one.low, one.high} <= {other.key, other.low, other.high}/one.key < other.key/
