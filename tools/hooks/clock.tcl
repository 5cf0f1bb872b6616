# laypnr's tree spends skew on timing unless it is bounded
repair_clock_tree -max_skew $clock_skew
