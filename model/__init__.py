"""Reference model of the space-time BVH traversal engine."""
