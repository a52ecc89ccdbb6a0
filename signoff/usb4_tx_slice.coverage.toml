# Coverage exclusions of the lane slice
